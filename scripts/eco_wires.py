#!/usr/bin/env python3
"""Compare the signal wiring of two DEF files net by net.

Usage: eco_wires.py [--held-only [--moved MOVED.txt]] BEFORE.def AFTER.def
                    CHANGED_NETS.txt [--routed ROUTED.def]

Every net that CHANGED_NETS.txt does not name must have the same connections
and routing in AFTER as in BEFORE. With --moved, a net whose connections
are the same and whose routing shapes differ is written to MOVED.txt
instead; one whose shapes differ only in their order counts as the same. Unless --held-only is given, every named
net of two pins or more must be routed in AFTER, and, where ROUTED.def is
given (the held-wire router's output), routed exactly as there. The script
exits 1 on any difference or on a DEF that it cannot read.
"""

import argparse
import re
import sys


def fail(message):
    print(f"eco_wires: FAIL {message}")
    sys.exit(1)


def read_nets(path):
    """Return each regular net's statement, whitespace folded, by name."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    nets = {}
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: cannot read the NETS statement '{statement[:60]}'")
        name = statement.split()[1]
        nets[name] = statement
    if len(nets) != int(match.group(1)):
        fail(f"{path}: NETS gives {match.group(1)} nets, {len(nets)} read")
    return nets


def routing(statement):
    """Split a net statement into its connections and its routing."""
    cut = statement.find("+ ROUTED")
    if cut < 0:
        return statement, ""
    return statement[:cut], statement[cut:]


def shapes(statement):
    """Return a net's routing shapes in a fixed order."""
    return sorted(routing(statement)[1].replace("+ ROUTED", "", 1).split(" NEW "))


def pin_count(statement):
    """Count the pins that a net statement connects."""
    return len(re.findall(r"\( ", routing(statement)[0]))


def main():
    parser = argparse.ArgumentParser(description="Compare two DEF files' signal wiring.")
    parser.add_argument("--held-only", action="store_true", help="check the unnamed nets alone")
    parser.add_argument("--routed", help="the router's DEF for the named nets")
    parser.add_argument("--moved", help="write held nets rerouted in place here")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("changed")
    args = parser.parse_args()
    before = read_nets(args.before)
    after = read_nets(args.after)
    try:
        with open(args.changed) as stream:
            changed = set(stream.read().split())
    except OSError as error:
        fail(f"cannot read {args.changed} ({error})")
    print(f"eco_wires: {len(before)} nets before, {len(after)} after, {len(changed)} named as changed")

    # Compare the held nets
    if args.moved and not args.held_only:
        fail("--moved needs --held-only")
    held = 0
    differ = []
    moved = []
    for name, statement in before.items():
        if name in changed:
            continue
        if name not in after:
            fail(f"net {name} is missing after the ECO")
        if after[name] != statement:
            if args.moved and routing(after[name])[0] == routing(statement)[0]:
                if shapes(after[name]) != shapes(statement):
                    moved.append(name)
            else:
                differ.append(name)
        held += 1
    if args.moved:
        try:
            with open(args.moved, "w") as stream:
                stream.write("".join(f"{name}\n" for name in moved))
        except OSError as error:
            fail(f"cannot write {args.moved} ({error})")
        print(f"eco_wires: {len(moved)} held nets rerouted in place, listed in {args.moved}")
    if differ:
        fail(f"{len(differ)} of {held} held nets differ after the ECO, first {', '.join(differ[:5])}")
    added = [name for name in after if name not in before and name not in changed]
    if added:
        fail(f"{len(added)} nets are new but not named as changed: {', '.join(added[:5])}")
    print(f"eco_wires: {held - len(moved)} held nets have the same connections and wiring")
    if args.held_only:
        print("eco_wires: PASSED")
        return

    # Check the changed nets
    routed = read_nets(args.routed) if args.routed else None
    checked = 0
    for name in sorted(changed):
        if name not in after:
            fail(f"changed net {name} is missing after the ECO")
        if pin_count(after[name]) < 2:
            continue
        wiring = routing(after[name])[1]
        if not wiring:
            fail(f"changed net {name} has no routing after the ECO")
        if routed is not None:
            if name not in routed:
                fail(f"changed net {name} is missing from the router's DEF")
            if routing(routed[name])[1] != wiring:
                fail(f"changed net {name} is wired otherwise than the router left it")
        checked += 1
    print(f"eco_wires: {checked} changed nets of two pins or more are routed"
          + (", each as the router left it" if routed is not None else ""))
    print("eco_wires: PASSED")


if __name__ == "__main__":
    main()
