#!/usr/bin/env python3
"""Copy a flat Verilog netlist without the named output ports of its top module."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(args.top), text)
    if not start:
        sys.exit(f"drop_ports: no module {args.top} in {args.source}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]

    for port in args.port:
        pattern = re.compile(r"(\(|,)\s*\\?%s\b\s*(?=[,)])" % re.escape(port))
        if not pattern.search(header):
            sys.exit(f"drop_ports: {port} is not a port of {args.top}")
        header = pattern.sub(lambda match: match.group(1), header, count=1)
        header = re.sub(r"\(\s*,", "(", header)
        header = re.sub(r",\s*\)", ")", header)
        rest, count = re.subn(r"^\s*output\s+(\[[^\]]*\]\s*)?\\?%s\s*;\s*$" % re.escape(port), "  wire \\1%s;" % port,
                              rest, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")

    open(args.target, "w").write(text[:start.start()] + header + rest + text[end:])


if __name__ == "__main__":
    main()
