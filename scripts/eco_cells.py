"""Cells and nets that an ECO changed, between its start layout and its final one."""
import collections
import re
import sys

PLACE = re.compile(r"\+\s*(PLACED|FIXED|LOCKED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
FILL = re.compile(r"^FILLER(xp5)?_ASAP7_75t_(L|SL|R)$")
REGISTER = re.compile(r"^(SDF|DFF|ICG)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

failures = []


def fail(rule, message):
    failures.append(f"FAIL {rule}: {message}")


def read_def(path):
    """Components as name -> (master, x, y, orient), and each net's wiring as text."""
    cells = {}
    wiring = {}
    pins = {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError:
        print(f"FAIL input: {path} is missing")
        sys.exit(1)
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            parts = text.split()
            if len(parts) < 2 or parts[0] != "-":
                continue
            name = parts[1].replace("\\", "")
            if section == "COMPONENTS":
                place = PLACE.search(text)
                if not place:
                    fail("input", f"{path}: component {name} is not placed")
                    continue
                cells[name] = (parts[2], int(place.group(2)), int(place.group(3)), place.group(4))
            else:
                routed = text.find("+ ROUTED")
                wiring[name] = text[routed:] if routed >= 0 else ""
                pins[name] = [instance.replace("\\", "") for instance, _ in CONNECTION.findall(text[:routed])]
    if not cells or not wiring:
        print(f"FAIL input: {path} has no components or no nets")
        sys.exit(1)
    return cells, wiring, pins


def read_names(path):
    try:
        with open(path) as handle:
            return [line.split()[0] for line in handle if line.strip()]
    except OSError:
        print(f"FAIL input: {path} is missing")
        sys.exit(1)


def frozen_exceptions(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        print(f"FAIL input: {path} is missing")
        sys.exit(1)
    frozen = re.search(r"^\[frozen\](.*?)^\[", text, re.S | re.M)
    if not frozen:
        print(f"FAIL input: {path} has no [frozen] table")
        sys.exit(1)
    listed = re.search(r"^except\s*=\s*\[(.*?)\]", frozen.group(1), re.S | re.M)
    return re.findall(r'"([^"]+)"', listed.group(1)) if listed else []


def main():
    start_def, final_def, removed_list, nets_list, config = sys.argv[1:6]
    start, start_wiring, _ = read_def(start_def)
    final, final_wiring, final_pins = read_def(final_def)
    stage_removed = set(read_names(removed_list))
    stage_nets = set(read_names(nets_list))

    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    moved = [name for name in start if name in final and start[name][1:] != final[name][1:]]
    resized = [name for name in start if name in final and start[name][0] != final[name][0]]
    removed_logic = [name for name in removed if not FILL.match(start[name][0])]
    removed_fill = [name for name in removed if FILL.match(start[name][0])]
    added_logic = [name for name in added if not FILL.match(final[name][0])]
    added_fill = [name for name in added if FILL.match(final[name][0])]
    added_registers = [name for name in added if REGISTER.match(final[name][0])]

    # Nets whose wiring differs, and those of them that the stage did not route on purpose
    rerouted = sorted(name for name in final_wiring if start_wiring.get(name) != final_wiring[name])
    gone = sorted(name for name in start_wiring if name not in final_wiring)
    neighbours = [name for name in rerouted if name not in stage_nets]

    print(f"start {start_def}, final {final_def}")
    print(f"cells added {len(added_logic)}, removed {len(removed_logic)}, resized {len(resized)}, moved {len(moved)}")
    print(f"fillers added {len(added_fill)}, removed {len(removed_fill)}")
    print(f"nets rerouted {len(rerouted)} (new or changed {len(rerouted) - len(neighbours)}, "
          f"neighbours {len(neighbours)}), removed {len(gone)}")
    for title, names, cells in (("added", added_logic, final), ("removed", removed_logic, start)):
        counts = collections.Counter(cells[name][0] for name in names)
        print(f"cells {title} by type:")
        for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {master} {count}")
    # A neighbour is a net that the router moved to make way. Each is listed with its distance to the nearest new cell.
    new_places = [final[name][1:3] for name in added_logic]
    for name in neighbours:
        distance = min((abs(final[cell][1] - x) + abs(final[cell][2] - y)
                        for cell in final_pins.get(name, []) if cell in final for x, y in new_places), default=None)
        where = f"{distance / 1000:.1f} um" if distance is not None else "no cell pins"
        print(f"neighbour net rerouted: {name}, nearest new cell {where} from one of its cells")

    # Rules of the ECO
    for name in moved:
        fail("moved", f"start cell {name} moved from {start[name][1:]} to {final[name][1:]}")
    for name in resized:
        fail("resized", f"start cell {name} changed from {start[name][0]} to {final[name][0]}")
    for name in added_registers:
        fail("register_added", f"{name} ({final[name][0]}) is a new register or clock gate")
    for name in removed_logic:
        if name not in stage_removed:
            fail("removed", f"{name} ({start[name][0]}) is gone but not in the stage's list of dead gates")
    exceptions = {name for name in frozen_exceptions(config) if "*" not in name}
    for name in sorted(set(removed_logic) - exceptions):
        fail("frozen_except", f"{name} is removed but not listed under except in {config}")
    for name in sorted(exceptions - set(removed_logic)):
        fail("frozen_except", f"{name} is listed under except in {config} but not removed")

    for line in failures:
        print(line)
    rules = ["moved", "resized", "register_added", "removed", "frozen_except"]
    failed_rules = {line.split(":")[0].split()[1] for line in failures}
    print(f"{len(rules) - len(failed_rules & set(rules))} passed, {len(failed_rules)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
