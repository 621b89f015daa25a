#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    for port in ports:
        name = re.escape(port)

        # Take the port out of the module's port list
        header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\);", text, re.S)
        if header is None:
            sys.exit(f"drop_outputs: no module header in {source}")
        names = [word.strip() for word in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"drop_outputs: {port} is not a port of {source}")
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

        # Turn its declaration into a wire and rename every use
        declaration = re.compile(r"\boutput\b(\s*(\[[^\]]*\])?\s*)" + name + r"\s*;")
        text, count = declaration.subn(lambda match: "wire" + match.group(1) + port + "_dropped;", text)
        if count != 1:
            sys.exit(f"drop_outputs: found {count} output declarations of {port}")
        use = re.compile(r"(?<![\w.$\\])" + name + r"(?![\w$])")
        text = use.sub(port + "_dropped", text)
        print(f"drop_outputs: {port} removed")

    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
