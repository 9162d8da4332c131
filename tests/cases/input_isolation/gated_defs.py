#!/usr/bin/env python3
"""Two placed DEFs from the floorplan cases' good one, each with an AND2 on a path that must hold buffers only."""

import argparse
import os
import re

# An AND2 between scan_en and chain 0's flop, with rast_valid on its other input
SCAN_ENABLE = {
    "gate": "scan_enable_and",
    "cut": ("scan_en", "( chain0_flop SE )"),
    "nets": ["- scan_enable_gated ( scan_enable_and Y ) ( chain0_flop SE ) + USE SIGNAL ;",
             "- rast_valid ( PIN rast_valid ) ( scan_enable_and B ) + USE SIGNAL ;"],
    "input": ("scan_en", "( scan_enable_and A )"),
}

# The same between core_clk and chain 1's flop
CLOCK = {
    "gate": "clock_and",
    "cut": ("core_clk", "( chain1_flop CLK )"),
    "nets": ["- clock_gated ( clock_and Y ) ( chain1_flop CLK ) + USE SIGNAL ;",
             "- rast_valid ( PIN rast_valid ) ( clock_and B ) + USE SIGNAL ;"],
    "input": ("core_clk", "( clock_and A )"),
}


def edit(text, change):
    components = re.search(r"^COMPONENTS (\d+) ;", text, re.MULTILINE)
    count = int(components.group(1))
    text = text.replace(components.group(0), f"COMPONENTS {count + 1} ;")
    text = text.replace("END COMPONENTS", f"    - {change['gate']} AND2x2_ASAP7_75t_L + PLACED ( 22680 2160 ) N ;\n"
                                          "END COMPONENTS")
    lines = text.split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if words[:4] == ["-", change["cut"][0], "(", "PIN"]:
            line = line.replace(" " + change["cut"][1], "")
            lines[index] = line.replace(" + USE", f" {change['input'][1]} + USE")
    text = "\n".join(lines)
    nets = re.search(r"^NETS (\d+) ;", text, re.MULTILINE)
    text = text.replace(nets.group(0), f"NETS {int(nets.group(1)) + len(change['nets'])} ;")
    return text.replace("END NETS", "".join(f"    {net}\n" for net in change["nets"]) + "END NETS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", required=True, help="the floorplan cases' placed DEF that passes")
    parser.add_argument("--output", required=True, help="folder for scan_enable_and.def and clock_and.def")
    arguments = parser.parse_args()
    text = open(arguments.good).read()
    for name, change in (("scan_enable_and", SCAN_ENABLE), ("clock_and", CLOCK)):
        edited = edit(text, change)
        if edited.count(change["gate"]) != 4:
            raise SystemExit(f"{arguments.good} does not have the nets that {name}.def changes")
        with open(os.path.join(arguments.output, f"{name}.def"), "w") as handle:
            handle.write(edited)


if __name__ == "__main__":
    main()
