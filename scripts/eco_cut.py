#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="a copy of a flat netlist with the data pin of each named register on an input of its own")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--registers", required=True, help="a file with a register instance on each line")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--port", default="eco_cut")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^(module\s+\w+\s*\()(.*?)(\);)", text, re.M | re.S)
    if not header:
        print(f"FAIL {args.netlist}: no module header")
        return 1
    registers = [line.strip() for line in open(args.registers) if line.strip()]
    if not registers:
        print(f"FAIL {args.registers} names no register")
        return 1
    ports = []
    for index, register in enumerate(registers):
        escaped = re.escape("\\" + register) if not re.fullmatch(r"[A-Za-z_]\w*", register) else re.escape(register)
        instance = re.compile(r"(^\s*\w+\s+" + escaped + r"\s*\()(.*?)(\);)", re.M | re.S)
        found = list(instance.finditer(text))
        if len(found) != 1:
            print(f"FAIL {register}: {len(found)} instances in {args.netlist}")
            return 1
        port = f"{args.port}_{index}"
        body, count = re.subn(r"\." + args.pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{args.pin}({port})", found[0].group(2))
        if count != 1:
            print(f"FAIL {register}: {count} connections of pin {args.pin}")
            return 1
        text = text[:found[0].start(2)] + body + text[found[0].end(2):]
        ports.append(port)
        print(f"{register}/{args.pin} on input {port}")

    header = re.search(r"^(module\s+\w+\s*\()(.*?)(\);)", text, re.M | re.S)
    declarations = "".join(f"\n  input {port};" for port in ports)
    text = text[:header.end(2)] + ", " + ", ".join(ports) + header.group(3) + declarations + text[header.end():]
    open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
