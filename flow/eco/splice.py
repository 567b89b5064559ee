#!/usr/bin/env python3
"""Copies the routing of the changed nets from the ECO router's DEF into the patched DEF."""

import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")


def net_entries(text):
    """Entries of the NETS section by net name, each as its text from '-' to ';'."""
    section = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END\s+NETS", text, re.M | re.S)
    if section is None:
        raise SystemExit("no NETS section")
    entries, name, lines = {}, None, []
    for line in section.group(1).splitlines(keepends=True):
        match = ENTRY.match(line)
        if match and name is None:
            name, lines = match.group(1), []
        if name is not None:
            lines.append(line)
            if line.rstrip().endswith(";"):
                entries[name] = "".join(lines)
                name = None
    return section, entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    patched_path, routed_path, nets_path, out_path = sys.argv[1:5]
    patched = open(patched_path).read()
    routed = open(routed_path).read()
    names = [line.strip() for line in open(nets_path) if line.strip()]

    section, patched_entries = net_entries(patched)
    _, routed_entries = net_entries(routed)
    body = section.group(1)
    for name in names:
        key = name if name in patched_entries else name.replace("[", "\\[").replace("]", "\\]")
        if key not in patched_entries or key not in routed_entries:
            raise SystemExit(f"net {name} missing from a DEF")
        if connections(patched_entries[key]) != connections(routed_entries[key]):
            raise SystemExit(f"net {name} has other pins in the routed DEF")
        if "ROUTED" not in routed_entries[key] and len(connections(routed_entries[key])) > 1:
            raise SystemExit(f"net {name} is not routed")
        body = body.replace(patched_entries[key], routed_entries[key], 1)
    with open(out_path, "w") as handle:
        handle.write(patched[:section.start(1)] + body + patched[section.end(1):])
    print(f"spliced {len(names)} nets")


if __name__ == "__main__":
    main()
