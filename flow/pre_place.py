# =============================================================================
# pre_place.py : nextpnr regions and shell lock before placement
# =============================================================================

# nextpnr runs this from the repository root and passes no arguments, so the
# settings come from FLOORPLAN_* environment variables set by mk/floorplan.mk.

import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.getcwd(), "tools"))

import floorplan  # noqa: E402


def each(container):
    # the nextpnr containers iterate with next() only
    iterator = iter(container)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def port_net(cell, port):
    try:
        return cell.ports[port].net
    except KeyError:
        return None


def report(message):
    print("pre_place: " + message)
    sys.stdout.flush()


# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

rules = floorplan.read_regions(os.environ["FLOORPLAN_REGIONS"])

region_bels = {floorplan.SHELL: [], floorplan.CORE: []}
for bel in list(ctx.getBels()):
    location = ctx.getBelLocation(bel)
    region = floorplan.region_of(rules, location.x, location.y, str(ctx.getBelType(bel)))
    if region is not None:
        region_bels[region].append(bel)

# Each region starts as an empty rectangle and is filled BEL by BEL, because
# the shell region is not a rectangle.
capacity = {}
for region, bels in region_bels.items():
    ctx.createRectangularRegion(region, 1, 1, 0, 0)
    counts = capacity.setdefault(region, {})
    for bel in bels:
        ctx.addBelToRegion(region, bel)
        bel_type = str(ctx.getBelType(bel))
        counts[bel_type] = counts.get(bel_type, 0) + 1
    report("region %s holds %d BELs" % (region, len(bels)))

if os.environ.get("FLOORPLAN_CAPACITY"):
    with open(os.environ["FLOORPLAN_CAPACITY"], "w") as handle:
        json.dump(capacity, handle, indent=1, sort_keys=True)

# -----------------------------------------------------------------------------
# Cell parts
# -----------------------------------------------------------------------------


def previous(name):
    net = port_net(ctx.cells[name], "FCI")
    return net.driver.cell.name if net is not None and net.driver.cell is not None else None


def following(name):
    net = port_net(ctx.cells[name], "FCO")
    if net is None:
        return None
    users = [user for user in each(net.users) if str(user.port) == "FCI"]
    return users[0].cell.name if users else None


parts = {}
keys = {}
for name, cell in ctx.cells:
    key, anchor = floorplan.lock_key(name, previous, following)
    keys[name] = key
    parts[name] = floorplan.part_of(anchor)

# A flip-flop is packed with the LUT that drives its DI input. A pair that
# joins a shell cell to a cell outside the shell would move the locked cell.
data_inputs = {}
errors = []
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF":
        data_inputs[name] = "-"
        continue
    net = port_net(cell, "DI")
    data_inputs[name] = "M" if net is None else "DI"
    if net is None or net.driver.cell is None:
        continue
    driver = net.driver.cell.name
    if floorplan.SHELL in (parts[name], parts[driver]) and parts[name] != parts[driver]:
        errors.append("%s (%s) is packed with its driver %s (%s)" % (name, parts[name], driver, parts[driver]))
if errors:
    raise floorplan.FloorplanError("flip-flops paired across the shell boundary:\n  " + "\n  ".join(errors))

# -----------------------------------------------------------------------------
# Shell lock
# -----------------------------------------------------------------------------

# without a lock the shell is placed freely in its region
locked = set()
lock_path = os.environ.get("FLOORPLAN_LOCK", "")
if lock_path:
    lock = floorplan.read_lock(lock_path)
    found = set()
    for name, cell in ctx.cells:
        if parts[name] != floorplan.SHELL:
            continue
        key = keys[name]
        if key not in lock:
            errors.append("%s is missing from the lock" % key)
            continue
        found.add(key)
        cell_type, bel, data_input = lock[key]
        if str(cell.type) != cell_type or data_inputs[name] != data_input:
            errors.append("%s is a %s with input %s, locked as a %s with input %s"
                          % (key, cell.type, data_inputs[name], cell_type, data_input))
            continue
        if cell.bel is not None:
            bound = cell.bel
        elif "BEL" in cell.attrs:
            bound = str(cell.attrs["BEL"])
        else:
            bound = None
        if bound is not None:
            if bound != bel:
                errors.append("%s is bound to %s, locked at %s" % (key, bound, bel))
            continue
        if not ctx.checkBelAvail(bel):
            other = ctx.getBoundBelCell(bel)
            errors.append("%s is locked at %s, which holds %s" % (key, bel, other.name if other else "another cell"))
            continue
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
        locked.add(name)
    stale = sorted(set(lock) - found)
    for key in stale:
        errors.append("%s is locked but not in the netlist" % key)
    if errors:
        shown = errors[:40] + (["and %d more" % (len(errors) - 40)] if len(errors) > 40 else [])
        raise floorplan.FloorplanError("shell lock %s does not match the netlist:\n  %s"
                                       % (lock_path, "\n  ".join(shown)))
    report("%d shell cells match %s, %d bound here" % (len(found), lock_path, len(locked)))

# check only, no placement
if os.environ.get("FLOORPLAN_CHECK") == "1":
    if not lock_path:
        raise floorplan.FloorplanError("FLOORPLAN_CHECK needs FLOORPLAN_LOCK")
    report("lock check passed, stopping before placement")
    raise SystemExit(0)

# -----------------------------------------------------------------------------
# Region constraints
# -----------------------------------------------------------------------------

constrained = {floorplan.SHELL: 0, floorplan.CORE: 0}
for name, cell in ctx.cells:
    part = parts[name]
    if part is None or name in locked or str(cell.type) not in floorplan.PLACED_TYPES:
        continue
    if cell.bel is not None or "BEL" in cell.attrs:
        continue
    ctx.constrainCellToRegion(name, part)
    constrained[part] += 1

for region, count in constrained.items():
    report("%d cells constrained to region %s" % (count, region))
