# =============================================================================
# phy_startup.py : PHY start-up table reader and image
# =============================================================================

ENTRIES = 16
VALID = 1 << 26


class TableError(ValueError):
    pass


def read_table(path):
    """Start-up writes as (phy, register, data) and the polled PHY address."""
    writes = []
    poll = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            where = "%s:%d" % (path, number)
            try:
                values = [int(field, 0) for field in fields[1:]]
            except ValueError:
                raise TableError("%s: fields must be numbers" % where)
            if fields[0] == "write" and len(values) == 3:
                phy, register, data = values
                if not (0 <= phy < 32 and 0 <= register < 32 and 0 <= data < 0x10000):
                    raise TableError("%s: PHY address, register or data out of range" % where)
                writes.append((phy, register, data))
            elif fields[0] == "poll" and len(values) == 1:
                if poll is not None:
                    raise TableError("%s: second poll row" % where)
                if not 0 <= values[0] < 32:
                    raise TableError("%s: PHY address out of range" % where)
                poll = values[0]
            else:
                raise TableError("%s: expected 'write PHY REGISTER DATA' or 'poll PHY'" % where)
    if len(writes) > ENTRIES:
        raise TableError("%s: %d writes, at most %d" % (path, len(writes), ENTRIES))
    if poll is None:
        raise TableError("%s: no poll row" % path)
    return writes, poll


def image(writes, poll):
    """Words of rtl/mem/phy_startup.hex: 16 entries, then the polled address."""
    words = [VALID | phy << 21 | register << 16 | data for phy, register, data in writes]
    words += [0] * (ENTRIES - len(words))
    return words + [poll]
