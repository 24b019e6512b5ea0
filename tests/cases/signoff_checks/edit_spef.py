#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF with the net on one instance pin scaled up or left out.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True, help="instance and pin, such as u_accum.read_data_q[100]_reg/CLK")
    edit = parser.add_mutually_exclusive_group(required=True)
    edit.add_argument("--scale", type=float, help="factor on the net's capacitance to ground")
    edit.add_argument("--drop", action="store_true", help="leave the net out")
    arguments = parser.parse_args()

    instance, pin = arguments.pin.rsplit("/", 1)
    escaped = re.sub(r"([.\[\]])", r"\\\1", instance)
    index = None
    edited = None
    block = []
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for line in source:
            if index is None:
                fields = line.split()
                if len(fields) == 2 and fields[1] == escaped:
                    index = fields[0]
            if line.startswith("*D_NET") or block:
                block.append(line)
                if line.startswith("*END"):
                    if edited is None and any(entry.split()[:2] == ["*I", f"{index}:{pin}"] for entry in block):
                        edited = block[0].split()[1]
                        block = [] if arguments.drop else scale(block, arguments.scale)
                    target.writelines(block)
                    block = []
                continue
            target.write(line)
    if edited is None:
        sys.exit(f"edit_spef: no net on {arguments.pin}")
    action = "left out" if arguments.drop else f"scaled by {arguments.scale}"
    print(f"edit_spef: net {edited} on {arguments.pin} {action}")


# The total and every capacitance to ground are scaled, coupling capacitances are kept.
def scale(block, factor):
    header = block[0].split()
    lines = [f"{header[0]} {header[1]} {float(header[2]) * factor:g}\n"]
    section = ""
    for line in block[1:]:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
        elif section == "*CAP" and len(fields) == 3:
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}\n"
        lines.append(line)
    return lines


if __name__ == "__main__":
    main()
