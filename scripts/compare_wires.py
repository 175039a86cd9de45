#!/usr/bin/env python3
# Held-wire check of a routed ECO
"""Compare the DEF of a routed database before and after an ECO.

Every net that the ECO did not list as changed must keep its wiring exactly,
so must every special net, and every component that was placed before must
keep its location and orientation. Prints PASS or FAIL.
"""

import argparse
import re
import sys


def read_sections(path):
    """Return the DEF's COMPONENTS, NETS and SPECIALNETS entries by name."""
    sections = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}}
    current = None
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if current is None:
                word = text.split(" ", 1)[0]
                if word in sections and text.endswith(";"):
                    current = word
                continue
            if text.startswith("END " + current):
                current = None
                continue
            if text.startswith("- ") and entry:
                raise ValueError(f"{path}: entry without ';' before: {text[:80]}")
            entry.append(text)
            if text.endswith(";"):
                joined = " ".join(entry)
                name = joined[2:].split(" ", 1)[0]
                sections[current][name] = joined
                entry = []
    if current is not None or entry:
        raise ValueError(f"{path}: DEF ends inside the {current} section")
    for name, table in sections.items():
        if not table:
            raise ValueError(f"{path}: no {name} section or an empty one")
    return sections


def placement(entry):
    """Location and orientation of a component entry."""
    found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    return found.groups() if found else None


def net_wiring(entry):
    """The wiring of a net entry, without its connection list."""
    found = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) .*", entry)
    wiring = found.group(0) if found else ""
    return re.sub(r"\s+", " ", wiring)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", required=True, help="file with one changed net name a line")
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    print(f"compare_wires: {len(changed)} nets listed as changed")

    try:
        before = read_sections(args.before)
        after = read_sections(args.after)
    except (OSError, ValueError) as error:
        print(f"compare_wires: FAIL ({error})")
        return 1
    failures = []

    # untouched nets keep their wires
    kept = 0
    for name, entry in before["NETS"].items():
        if name in changed:
            continue
        if name not in after["NETS"]:
            failures.append(f"net {name} is gone")
        elif net_wiring(entry) != net_wiring(after["NETS"][name]):
            failures.append(f"net {name} has other wires")
        else:
            kept += 1
    missing = sorted(changed - set(after["NETS"]))
    for name in missing:
        failures.append(f"changed net {name} is not in the ECO's DEF")
    unrouted = [name for name in changed if name in after["NETS"] and not net_wiring(after["NETS"][name])]
    for name in sorted(unrouted):
        failures.append(f"changed net {name} has no wires")
    new_nets = sorted(set(after["NETS"]) - set(before["NETS"]) - changed)
    for name in new_nets:
        failures.append(f"net {name} is new but not listed as changed")
    print(f"compare_wires: {kept} of {len(before['NETS']) - len(changed & set(before['NETS']))} untouched nets keep their wires")

    # Supply nets keep their wiring. Their pin lists grow by the new cells.
    for name, entry in before["SPECIALNETS"].items():
        if name not in after["SPECIALNETS"]:
            failures.append(f"special net {name} is gone")
        elif net_wiring(entry) != net_wiring(after["SPECIALNETS"][name]):
            failures.append(f"special net {name} has other wires")

    # placed cells stay put
    moved = 0
    for name, entry in before["COMPONENTS"].items():
        if name not in after["COMPONENTS"]:
            failures.append(f"component {name} is gone")
        elif placement(entry) != placement(after["COMPONENTS"][name]):
            moved += 1
            failures.append(f"component {name} moved from {placement(entry)} to {placement(after['COMPONENTS'][name])}")
    added = len(set(after["COMPONENTS"]) - set(before["COMPONENTS"]))
    print(f"compare_wires: {len(before['COMPONENTS'])} components checked, {moved} moved, {added} added")

    for line in failures[:20]:
        print(f"compare_wires: {line}")
    if failures:
        print(f"compare_wires: FAIL ({len(failures)} differences)")
        return 1
    print("compare_wires: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
