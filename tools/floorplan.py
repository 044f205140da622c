# =============================================================================
# floorplan.py : regions, cell parts and shell lock file
# =============================================================================
"""Shared by the nextpnr pre-place script and tools/shell_lock.py."""

import re

SHELL = "shell"
CORE = "core"

# cell types that the regions hold; pads, PLLs and clock buffers have their
# own sites
PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

# nextpnr adds a CCU2C at each end of a carry chain that enters or leaves
# through the fabric, and numbers it in packing order, which differs between
# the variants
CARRY_FEED = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")
CONSTANTS = {"$PACKER_GND", "$PACKER_VCC"}
BEL_NAME = re.compile(r"^X(\d+)/Y(\d+)/\S+$")


class FloorplanError(Exception):
    pass


# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

class Rule:
    def __init__(self, region, types, x0, y0, x1, y1):
        self.region = region
        self.types = types
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def holds(self, x, y, bel_type):
        if self.types is not None and bel_type not in self.types:
            return False
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1


def read_regions(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 6 or fields[0] not in (SHELL, CORE):
                raise FloorplanError("%s:%d: unparsed rule %r" % (path, number, line.rstrip()))
            try:
                x0, y0, x1, y1 = (int(field) for field in fields[2:])
            except ValueError:
                raise FloorplanError("%s:%d: unparsed rule %r" % (path, number, line.rstrip()))
            if x0 > x1 or y0 > y1:
                raise FloorplanError("%s:%d: empty rectangle" % (path, number))
            types = None if fields[1] == "*" else set(fields[1].split(","))
            rules.append(Rule(fields[0], types, x0, y0, x1, y1))
    if {rule.region for rule in rules} != {SHELL, CORE}:
        raise FloorplanError("%s: both regions need at least one rule" % path)
    return rules


def region_of(rules, x, y, bel_type):
    for rule in rules:
        if rule.holds(x, y, bel_type):
            return rule.region
    return None


def bel_location(bel):
    match = BEL_NAME.match(bel)
    if not match:
        raise FloorplanError("unparsed BEL name %r" % bel)
    return int(match.group(1)), int(match.group(2))


# -----------------------------------------------------------------------------
# Cell parts and lock keys
# -----------------------------------------------------------------------------

def lock_key(name, previous, following):
    """Name a cell by something that is the same in both variants.

    A carry feed cell is named after the nearest cell of its chain that came
    from the netlist: the steps back along the carry (anchor+n), or forward
    when the chain starts with it (anchor-n). previous(name) gives the cell
    driving the carry input, following(name) the cell taking the carry output.
    """
    if not CARRY_FEED.match(name):
        return name, name
    for walk, sign in ((previous, "+"), (following, "-")):
        steps = 0
        current = name
        while current is not None and CARRY_FEED.match(current):
            current = walk(current)
            steps += 1
        if current is not None:
            return "%s%s%d" % (current, sign, steps), current
    raise FloorplanError("carry cell %s has no netlist cell in its chain" % name)


def part_of(anchor):
    """shell, core or None for the packer's constant drivers."""
    if anchor.startswith("u_shell."):
        return SHELL
    if anchor.startswith("u_core."):
        return CORE
    if anchor in CONSTANTS:
        return None
    # pads, their I/O logic and the global clock buffers
    if anchor.startswith("$gbuf$") or anchor.endswith("$tr_io") or anchor.endswith("$tr_io$IOL"):
        return SHELL
    raise FloorplanError("cell %s belongs to neither the shell nor the core" % anchor)


# -----------------------------------------------------------------------------
# Lock file
# -----------------------------------------------------------------------------
# One line per shell cell, separated by tabs: lock key, cell type, BEL and the
# data input of a flip-flop (DI when packed with its LUT, M otherwise, - for
# other cells).

INPUTS = ("DI", "M", "-")


def read_lock(path):
    entries = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# generated"):
        raise FloorplanError("%s: first line does not name its generator" % path)
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[3] not in INPUTS:
            raise FloorplanError("%s:%d: unparsed line %r" % (path, number, line))
        key, cell_type, bel, data_input = fields
        bel_location(bel)
        if key in entries:
            raise FloorplanError("%s:%d: %s is listed twice" % (path, number, key))
        entries[key] = (cell_type, bel, data_input)
    if not entries:
        raise FloorplanError("%s: no cells" % path)
    return entries


def write_lock(path, header, entries):
    with open(path, "w") as handle:
        for line in header:
            handle.write("# %s\n" % line)
        for key in sorted(entries):
            handle.write("\t".join((key,) + tuple(entries[key])) + "\n")
