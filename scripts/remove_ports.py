#!/usr/bin/env python3
# Remove ports from a netlist

import re
import sys


def remove_ports(text, names):
    header_end = text.index(";", text.index("module")) + 1
    header = text[:header_end]
    for name in names:
        header = re.sub(r"(\(|,)\s*\\?%s\s*(?=[,)])" % re.escape(name), r"\1", header, count=1)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r",\s*\)", ")", header)
    body = text[header_end:]
    for name in names:
        pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?%s\s*;" % re.escape(name)
        body, count = re.subn(pattern, r"\1wire\2%s;" % name, body, count=1, flags=re.M)
        if count != 1:
            sys.exit("remove_ports: no output %s" % name)
    return header + body


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST OUT PORT...")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(remove_ports(text, names))
    print("remove_ports: %s without %s" % (target, " ".join(names)))


main()
