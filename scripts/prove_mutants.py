#!/usr/bin/env python3
"""Sequential equivalence of hand-written RTL mutants with the design, unit by unit.

Each case in the case file names a unit (a module of the RTL and its files), a list of text
edits that make the mutant, the ports held at 0, and the verdict expected: "equivalent" for a
mutant that the sign-off's draw left alive, "different" for a control that changes a result.
For every case the script
  1. copies the unit's files from --rtl twice and applies the edits to the second copy (each
     edit must match exactly once),
  2. elaborates both with Yosys (read_slang), with the formal stand-ins of
     formal/mutant_stubs.sv for the clock-gate cell and the memory macros, and flattens them,
  3. moves every register behind a clock gate onto the gate's clock with the gate's enable
     (see gate_to_enable below),
  4. builds a miter of the two (outputs and memory ports compared in every cycle, all inputs
     and the memories' read words shared), all registers starting at 0, and writes it as AIGER,
  5. runs ABC's dprove on it (BMC, induction, interpolation, then PDR) with a time limit.
The case passes only when ABC's verdict is the one expected. An undecided proof, a time-out,
a crash, an edit that does not apply or a verdict line that cannot be read fails the case.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STUBS = os.path.join(ROOT, "formal", "mutant_stubs.sv")
GATE_CELL = "ICGx1_ASAP7_75t_L"


class ProofError(Exception):
    pass


def gate_to_enable(netlist):
    """Replace each clock-gate cell by an enable on the flops that its output clocks.

    The cell passes a rising edge of CLK when ENA | SE was 1 in the low phase before it. In
    this design ENA and SE come from registers on the same clock or from ports, so that is the
    value at the edge, and a flop behind the gate is a flop on CLK enabled by ENA | SE. Any
    other use of a gated clock (a port, a latch, a macro, a flop on the falling edge) stops
    the proof."""
    tops = [name for name, module in netlist["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ProofError("gate_to_enable: expected one top module, found %d" % len(tops))
    module = netlist["modules"][tops[0]]
    cells = module["cells"]
    bits = [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
    next_bit = max(bits) + 1
    gated = {}
    gates = [name for name, cell in cells.items() if cell["type"] == GATE_CELL]
    for name in gates:
        cell = cells.pop(name)
        connections = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells["formal_enable_" + name] = {
            "hide_name": 0, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1",
                           "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": [enable]}}
        gated[connections["GCLK"][0]] = (connections["CLK"][0], enable)
    moved = 0
    for name, cell in cells.items():
        connections = cell["connections"]
        if "CLK" not in connections or connections["CLK"][0] not in gated:
            continue
        clock, enable = gated[connections["CLK"][0]]
        kinds = {"$dff": "$dffe", "$adff": "$adffe"}
        if cell["type"] not in kinds:
            raise ProofError("gate_to_enable: %s of type %s on a gated clock" % (name, cell["type"]))
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            raise ProofError("gate_to_enable: %s is clocked on the falling edge" % name)
        cell["type"] = kinds[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        connections["CLK"] = [clock]
        connections["EN"] = [enable]
        moved += 1
    for name, cell in cells.items():
        for port, port_bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(b in gated for b in port_bits):
                raise ProofError("gate_to_enable: a gated clock still reaches %s.%s (%s)"
                                 % (name, port, cell["type"]))
    for port_name, port in module["ports"].items():
        if any(b in gated for b in port["bits"]):
            raise ProofError("gate_to_enable: a gated clock reaches port %s" % port_name)
    return len(gates), moved


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ProofError("%s timed out after %d s (log %s)" % (command[0], timeout, log))
    if result.returncode != 0:
        raise ProofError("%s exited with %d (log %s)" % (command[0], result.returncode, log))


def apply_edits(folder, edits):
    for edit in edits:
        path = os.path.join(folder, edit["file"])
        with open(path) as handle:
            text = handle.read()
        count = text.count(edit["old"])
        if count != 1:
            raise ProofError("edit of %s matches %d times: %r" % (edit["file"], count, edit["old"]))
        with open(path, "w") as handle:
            handle.write(text.replace(edit["old"], edit["new"]))


def elaborate(folder, unit, tie_low, output, timeout):
    files = " ".join(os.path.join(folder, name) for name in unit["files"])
    top = unit["top"]
    tie = "".join("delete -port %s/%s; connect -set %s 1'b0; " % (top, port, port) for port in tie_low)
    script = ("read_slang %s %s --top %s %s; hierarchy -top %s; proc; flatten; opt_clean; %s"
              "expose -evert t:formal_memory_port; select -assert-none t:fakeregfile_128x64 "
              "t:fakeram_256x64 t:formal_memory_port; write_json %s.raw.json"
              % (files, STUBS, top, " ".join(unit.get("slang", [])), top, tie, output))
    run(["yosys", "-q", "-p", script], output + ".log", folder, timeout)
    with open(output + ".raw.json") as handle:
        netlist = json.load(handle)
    gates, moved = gate_to_enable(netlist)
    with open(output, "w") as handle:
        json.dump(netlist, handle)
    return gates, moved


def prove(case, unit, rtl, out, abc_seconds):
    start = time.time()
    folder = os.path.join(out, case["name"])
    shutil.rmtree(folder, ignore_errors=True)
    copies = {}
    for side in ("gold", "mutant"):
        copies[side] = os.path.join(folder, side)
        os.makedirs(copies[side])
        for name in unit["files"]:
            shutil.copy(os.path.join(rtl, name), copies[side])
    apply_edits(copies["mutant"], case["edits"])
    tie_low = case.get("tie_low", [])
    gold_gates, gold_moved = elaborate(copies["gold"], unit, tie_low,
                                       os.path.join(folder, "gold.json"), 600)
    mutant_gates, mutant_moved = elaborate(copies["mutant"], unit, tie_low,
                                           os.path.join(folder, "mutant.json"), 600)
    top = unit["top"]
    script = ("read_json gold.json; rename %s gold; design -stash gold; read_json mutant.json; "
              "rename %s mutant; design -copy-from gold gold; "
              "miter -equiv -flatten gold mutant miter; hierarchy -top miter; opt -fast; techmap; "
              "opt -fast; dffunmap; setundef -zero -init; setundef -zero; aigmap; opt_clean; "
              "select -assert-none t:$dlatch t:$_DLATCH_*; write_aiger -zinit miter.aig" % (top, top))
    run(["yosys", "-q", "-p", script], os.path.join(folder, "miter.log"), folder, 600)
    log = os.path.join(folder, "abc.log")
    run(["yosys-abc", "-c", "read miter.aig; print_stats; dprove -v -T %d" % abc_seconds],
        log, folder, abc_seconds + 1800)
    with open(log) as handle:
        text = handle.read()
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    if not stats:
        raise ProofError("no size line in %s" % log)
    if "Networks are equivalent" in text:
        verdict = "equivalent"
    elif re.search(r"Networks are (NOT EQUIVALENT|not equivalent)", text):
        verdict = "different"
    elif "UNDECIDED" in text:
        verdict = "undecided"
    else:
        raise ProofError("no verdict line in %s" % log)
    frame = re.search(r"asserted in frame (\d+)", text)
    return {
        "verdict": verdict,
        "frame": int(frame.group(1)) if frame and verdict == "different" else None,
        "gates": gold_gates, "flops_moved": (gold_moved, mutant_moved),
        "inputs": int(stats.group(1)), "registers": int(stats.group(3)), "ands": int(stats.group(4)),
        "seconds": time.time() - start,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True, help="folder with the RTL files")
    parser.add_argument("--cases", required=True, help="case file (JSON)")
    parser.add_argument("--out", required=True, help="work folder, emptied per case")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--abc-seconds", type=int, default=900,
                        help="time limit of the final PDR step in dprove")
    parser.add_argument("--only", nargs="*", help="case names to run")
    arguments = parser.parse_args()

    with open(arguments.cases) as handle:
        table = json.load(handle)
    cases = [case for case in table["cases"] if not arguments.only or case["name"] in arguments.only]
    if not cases:
        print("FAIL: no case to run")
        return 1
    for case in cases:
        if case["expect"] not in ("equivalent", "different") or case["unit"] not in table["units"]:
            print("FAIL: case %s has an unknown unit or verdict" % case["name"])
            return 1
    os.makedirs(arguments.out, exist_ok=True)
    rtl = os.path.abspath(arguments.rtl)
    out = os.path.abspath(arguments.out)
    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(prove, case, table["units"][case["unit"]], rtl, out,
                               arguments.abc_seconds): case for case in cases}
        for future in concurrent.futures.as_completed(futures):
            case = futures[future]
            try:
                results[case["name"]] = future.result()
            except ProofError as error:
                results[case["name"]] = {"error": str(error)}
    failed = 0
    report = []
    for case in cases:
        result = results[case["name"]]
        if "error" in result:
            status, detail = "FAIL", "could not run: " + result["error"]
        else:
            status = "pass" if result["verdict"] == case["expect"] else "FAIL"
            detail = "%s (expected %s)" % (result["verdict"], case["expect"])
            if result["frame"] is not None:
                detail += ", outputs differ in frame %d" % result["frame"]
            detail += "; %d registers, %d inputs, %d AND nodes in the miter; %d clock gates" % (
                result["registers"], result["inputs"], result["ands"], result["gates"])
            detail += ", %d/%d flops moved to enables; %.0f s" % (
                result["flops_moved"][0], result["flops_moved"][1], result["seconds"])
        if status != "pass":
            failed += 1
        line = "%-4s %-26s %s" % (status, case["name"], detail)
        print(line)
        report.append(line)
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write("%d of %d cases as expected\n" % (len(cases) - failed, len(cases)))
    print("%d of %d cases as expected" % (len(cases) - failed, len(cases)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
