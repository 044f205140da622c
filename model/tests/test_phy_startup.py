# =============================================================================
# test_phy_startup.py : PHY start-up table reader
# =============================================================================

import os

import pytest

from parmacety import phy_startup

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def write(tmp_path, text):
    path = tmp_path / "table.tsv"
    path.write_text(text)
    return str(path)


def test_default_table():
    writes, poll = phy_startup.read_table(os.path.join(ROOT, "constraints", "phy_startup.tsv"))
    assert writes == [(1, 9, 0x0200), (1, 0, 0x1340)]
    assert poll == 1
    words = phy_startup.image(writes, poll)
    assert len(words) == 17
    assert words[:3] == [0x4290200, 0x4201340, 0]
    assert words[16] == 1


def test_full_table(tmp_path):
    rows = "".join("write\t%d\t%d\t0x%04x\n" % (n % 32, n, n * 0x101) for n in range(16))
    writes, poll = phy_startup.read_table(write(tmp_path, rows + "poll\t31\n"))
    words = phy_startup.image(writes, poll)
    assert all(word >> 26 == 1 for word in words[:16]) and words[16] == 31


@pytest.mark.parametrize("text", [
    "write\t1\t9\t0x0200\n",
    "write\t1\t9\t0x10000\npoll\t1\n",
    "write\t32\t9\t0\npoll\t1\n",
    "write\t1\t9\npoll\t1\n",
    "poll\t1\npoll\t2\n",
    "poll\t40\n",
    "read\t1\t9\npoll\t1\n",
    "write\t1\tnine\t0\npoll\t1\n",
    "".join("write\t1\t%d\t0\n" % n for n in range(17)) + "poll\t1\n",
])
def test_bad_tables(tmp_path, text):
    with pytest.raises(phy_startup.TableError):
        phy_startup.read_table(write(tmp_path, text))
