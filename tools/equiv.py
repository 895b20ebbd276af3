#!/usr/bin/env python3
# Equivalence of a final netlist with the RTL

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

VERDICTS = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT", 2: "NO ANSWER", 3: "CANDIDATE REFUSED",
            4: "JOB REFUSED", 5: "COULD NOT RUN"}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--flow-synth", help="the flow's synthesized netlist, to compare the stages with")
    parser.add_argument("--rtl", required=True, help="source files, the package first")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--macro-libs", default="")
    parser.add_argument("--macro-lefs", default="")
    parser.add_argument("--boxes", default="", help="modules kept as black boxes")
    parser.add_argument("--box-pins", default="", help="box pins that take the reference's nets")
    parser.add_argument("--removed-ports", default="", help="outputs taken off both designs")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--constants", default="", help="NAME=VALUE pairs held during the proof")
    parser.add_argument("--out", required=True)
    parser.add_argument("--synth-script", required=True)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget of the proof in s")
    return parser.parse_args()


def say(top, text):
    print(f"equiv {top}: {text}", flush=True)


def run(command, log, env=None, cwd=None, timeout=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=cwd,
                              timeout=timeout).returncode


def module_span(text, name):
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"module {name} not found")
    return match


def remove_ports(text, top, ports):
    header = module_span(text, top)
    kept = [port.strip() for port in header.group(1).split(",") if port.strip() not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s*(\[[^]]*\])?\s*" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"output {port} not found in the netlist")
    return text


def box_instances(text, box):
    return {match.group(1): match for match in
            re.finditer(r"\b" + re.escape(box) + r"\s+\\?(\S+)\s*\((.*?)\);", text, re.S)}


def take_box_pins(netlist, reference, boxes, pins):
    for box in boxes:
        wanted = box_instances(reference, box)
        # replace from the end so that earlier offsets hold
        found = sorted(box_instances(netlist, box).items(), key=lambda item: -item[1].start())
        for name, match in found:
            if name not in wanted:
                raise SystemExit(f"box {box} {name} is not in the reference")
            body = match.group(2)
            for pin in pins:
                net = re.search(r"\." + pin + r"\s*\(([^()]*)\)", wanted[name].group(2))
                if not net:
                    raise SystemExit(f"pin {pin} of {name} not found in the reference")
                body, count = re.subn(r"\." + pin + r"\s*\((\{[^}]*\}|[^()]*)\)",
                                      lambda _: f".{pin}({net.group(1)})", body)
                if count != 1:
                    raise SystemExit(f"pin {pin} of {name} not found in the netlist")
            netlist = netlist[:match.start(2)] + body + netlist[match.end(2):]
    return netlist


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    args = parse_args()
    top = args.top
    out = os.path.realpath(args.out)
    work = os.path.dirname(out)
    level = os.path.basename(out)
    lib = os.path.join(os.environ["PLATFORM_DIR"], "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    rtl = args.rtl.split()
    boxes = args.boxes.split()
    macro_libs = args.macro_libs.split()
    removed = args.removed_ports.split()
    start = time.time()

    for path in [args.netlist, args.sdc, lib] + rtl + macro_libs:
        if not os.path.isfile(path):
            say(top, f"FAILED, missing input {path}")
            return 1

    # start from an empty folder
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # Run the flow's synthesis script with the stages written for the checker.
    # The stages leave the netlist as the flow builds it.
    say(top, "synthesis with stages")
    wrapper = os.path.join(out, "synth_stages.tcl")
    with open(wrapper, "w") as handle:
        handle.write("rename synthesize flow_synthesize\n"
                     "proc synthesize {args} {\n"
                     "  flow_synthesize -stages $::env(EQUIV_STAGES) {*}$args\n"
                     "}\n"
                     "source $::env(EQUIV_SYNTH_SCRIPT)\n")
    env = dict(os.environ, NUM_CORES=str(args.threads), SYNTH_TOP=top, SYNTH_FILES=" ".join(rtl),
               SYNTH_SDC=args.sdc, FLOW_SCAN_FREE="1", SYNTH_MACRO_LIBS=" ".join(macro_libs),
               SYNTH_MACRO_LEFS=args.macro_lefs, SYNTH_BLACKBOXES=" ".join(boxes),
               SYNTH_REPORTS=out, SYNTH_NETLIST=os.path.join(out, "synth.v"),
               EQUIV_STAGES=os.path.join(out, "stages"), EQUIV_SYNTH_SCRIPT=args.synth_script)
    if run([args.gatesyn, wrapper], os.path.join(out, "synth.log"), env=env) != 0:
        say(top, f"FAILED, synthesis stopped, see {out}/synth.log")
        return 1
    if args.flow_synth and os.path.isfile(args.flow_synth):
        with open(args.flow_synth, "rb") as flow, open(os.path.join(out, "synth.v"), "rb") as again:
            same = flow.read() == again.read()
        say(top, "stages from the flow's own netlist" if same else
            "note: the flow's synthesized netlist differs from this run, so the stages guide less")

    # reference of the RTL, outputs that the netlist rewires taken off
    say(top, "reference")
    command = [args.gatesyn, "ref", "--top", top, "--lib", lib]
    for macro in macro_libs:
        command += ["--lib", macro]
    for box in boxes:
        command += ["--blackbox", box]
    for port in removed:
        command += ["--remove-port", port]
    command += ["--ignore-assertions", "--threads", str(args.threads), "-o", os.path.join(out, "ref.v"),
                "--findings", os.path.join(out, "ref.findings")] + rtl
    if run(command, os.path.join(out, "ref.log")) != 0:
        say(top, f"FAILED, reference not written, see {out}/ref.log")
        return 1

    # Copy the netlist without the removed outputs, and give the boxes' scan
    # inputs the reference's nets. Only the layout stitches the chains through
    # the boxes, and the box's own proof holds for any scan input.
    with open(args.netlist) as handle:
        netlist = handle.read()
    netlist = remove_ports(netlist, top, removed)
    if boxes and args.box_pins:
        with open(os.path.join(out, "ref.v")) as handle:
            netlist = take_box_pins(netlist, handle.read(), boxes, args.box_pins.split())
    with open(os.path.join(out, "net.v"), "w") as handle:
        handle.write(netlist)

    # Declare the boxes in every stage too, since the stages name them without
    # their ports and the checker can't read them otherwise.
    if boxes:
        with open(os.path.join(out, "ref.v.boxes")) as handle:
            declarations = handle.read()
        for name in os.listdir(os.path.join(out, "stages")):
            if name.endswith(".v"):
                with open(os.path.join(out, "stages", name), "a") as handle:
                    handle.write("\n" + declarations)

    # job file, paths from the real folder above the level's folder
    constants = dict(pair.split("=") for pair in args.constants.split())
    job = os.path.join(out, "job.yaml")
    with open(job, "w") as handle:
        handle.write("input_paths:\n"
                     f"  - {quoted([f'{level}/ref.v', f'{level}/ref.v.boxes'])}\n"
                     f"  - {quoted([f'{level}/net.v', f'{level}/ref.v.boxes'])}\n"
                     f"verilog_design1_top: '{top}'\n"
                     f"verilog_design2_top: '{top}'\n"
                     f"liberty_files: {quoted([lib] + macro_libs)}\n"
                     "mode: replace\n"
                     "golden_x: free\n"
                     "coarse_cells: true\n"
                     f"clock: {quoted(args.clocks.split())}\n"
                     "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}\n"
                     f"hints: {quoted([f'{level}/stages'])}\n"
                     f"threads: {args.threads}\n"
                     f"budget_wall_s: {args.budget}\n"
                     f"report_json: {level}/report.json\n"
                     f"log_file: {level}/eqcheck.log\n")

    # prove, from the real folder, with a hard stop beyond the budget
    say(top, f"proof of {os.path.basename(args.netlist)} against the RTL")
    proof_start = time.time()
    try:
        status = run([args.eqcheck, "--config", os.path.relpath(job, work)],
                     os.path.join(out, "eqcheck.out"), cwd=work, timeout=args.budget + 120)
    except subprocess.TimeoutExpired:
        status = None
    proof = time.time() - proof_start
    total = time.time() - start

    with open(os.path.join(out, "eqcheck.out")) as handle:
        lines = handle.read().splitlines()
    if status is None:
        verdict = "TIMED OUT"
    else:
        verdict = VERDICTS.get(status, f"exit {status}")
    if status == 0:
        say(top, f"EQUIVALENT, proof {proof:.0f} s, {total:.0f} s in all")
        return 0
    for line in lines:
        if "diagnosis" in line or "Verdict" in line or "Found difference" in line:
            print("  " + line.split("] ", 3)[-1])
    say(top, f"FAILED, {verdict} (exit {status}), proof {proof:.0f} s, see {out}/eqcheck.out")
    return 1


if __name__ == "__main__":
    sys.exit(main())
