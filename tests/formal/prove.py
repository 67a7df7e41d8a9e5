#!/usr/bin/env python3
"""Prove an edited copy of one RTL module equal to the original at its ports, or prove
a property of one module."""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join("tests", "formal")
KIT = ["rtl/kit/ihp/pmr_mem.sv", "rtl/kit/ihp/pmr_clock_gate.sv"]
PROFILE = ["rtl/tap_profile.sv"] + KIT
TAP = ["rtl/pmr_tap.sv", "rtl/tap_ctrl.sv", "rtl/tap_input.sv", "rtl/tap_lane.sv", "rtl/tap_line.sv",
       "rtl/tap_order.sv", "rtl/tap_output.sv", "rtl/tap_phase.sv", "rtl/tap_profile.sv", "rtl/tap_resample.sv",
       "rtl/tap_sad.sv", "rtl/pmr_reset_sync.sv"] + KIT
ESTIMATOR = ["rtl/pitch_est.sv", "rtl/pitch_sine_table.sv", "rtl/bin_accumulator.sv"] + KIT

CLEAR_ZERO = ("rtl/tap_profile.sv", "clear_zero <= read_request & !answer_read;", "clear_zero <= 1'b0;")

# An equivalence case names the module, its files, the edit (file, original text, edited
# text) and the assumptions on its inputs. A property case names the checker instead.
# Each case states whether the proof must hold.
CASES = {
    "profile_clear_zero": {
        "top": "tap_profile", "files": PROFILE, "edit": CLEAR_ZERO,
        "environment": ["profile_requests.sv"], "holds": True,
    },
    "profile_forward_compare": {
        "top": "tap_profile", "files": PROFILE,
        "edit": ("rtl/tap_profile.sv", "(read_valid & !(add_valid & (read_addr == add_addr)))",
                 "(read_valid & !(add_valid & (read_addr == {add_addr[8], 1'b1, add_addr[6:0]})))"),
        "environment": ["profile_requests.sv", "profile_stream.sv"], "holds": True,
    },
    "profile_readout_term": {
        "top": "tap_profile", "files": PROFILE,
        "edit": ("rtl/tap_profile.sv", "!accumulate_pending & !(pair_valid & line_accumulate)",
                 "!accumulate_pending & 1'b1"),
        "environment": ["profile_records.sv"], "holds": True,
    },
    "tap_records": {
        "top": "pmr_tap", "files": TAP, "environment": ["functional_mode.sv"], "check": ["tap_records.sv"],
        "holds": True,
    },
    "estimator_requests": {
        "top": "pitch_est", "files": ESTIMATOR, "check": ["estimator_requests.sv"], "holds": True,
    },
    # with requests in consecutive cycles allowed, the zero answer shows
    "profile_clear_zero_free": {
        "top": "tap_profile", "files": PROFILE, "edit": CLEAR_ZERO, "environment": [], "holds": False,
    },
    # requests in every cycle
    "estimator_requests_every_cycle": {
        "top": "pitch_est", "files": ESTIMATOR, "check": ["estimator_requests.sv"],
        "edit": ("rtl/pitch_est.sv", "request_gap <= {request_gap[1:0], issue};", "request_gap <= 3'd0;"),
        "holds": False,
    },
    # an edit that the ports show under the stream's assumptions: no forwarding between lines
    "profile_forward_dropped": {
        "top": "tap_profile", "files": PROFILE,
        "edit": ("rtl/tap_profile.sv", "wait_forward <= read_valid & add_valid & (read_addr == add_addr);",
                 "wait_forward <= 1'b0;"),
        "environment": ["profile_requests.sv", "profile_stream.sv"], "holds": False,
    },
    # accumulation that never holds the readout back
    "tap_records_unheld": {
        "top": "pmr_tap", "files": TAP, "environment": ["functional_mode.sv"], "check": ["tap_records.sv"],
        "edit": ("rtl/tap_ctrl.sv", "assign accumulate_pending = |(record_valid & record_accumulate);",
                 "assign accumulate_pending = 1'b0;"),
        "holds": False,
    },
    # the readout enable without the accumulation term, with the records' assumption left out
    "profile_readout_term_free": {
        "top": "tap_profile", "files": PROFILE,
        "edit": ("rtl/tap_profile.sv", "!accumulate_pending & !(pair_valid & line_accumulate)",
                 "!accumulate_pending & 1'b1"),
        "environment": [], "holds": False,
    },
    # an edit that the ports show under the same assumptions: a refused read answered as taken
    "profile_clear_ok": {
        "top": "tap_profile", "files": PROFILE,
        "edit": ("rtl/tap_profile.sv", "clear_ok <= read_request & readout_enable;", "clear_ok <= read_request;"),
        "environment": ["profile_requests.sv"], "holds": False,
    },
}


def run(command, log, cwd=ROOT):
    with open(os.path.join(ROOT, log), "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(os.path.join(ROOT, log)) as handle:
            sys.stdout.write("".join(handle.readlines()[-15:]))
        sys.exit("prove: %s failed, see %s" % (command[0], log))


def read_design(top, files, out, name):
    """Elaborate, flatten and cut one design. Assertions of the RTL are dropped, those of
    the checkers under tests/formal are kept."""
    script = ("read_verilog -sv -lib {boxes}; "
              "read_slang --top {top} --compat vcs --ignore-timing {sources}; "
              "hierarchy -top {top}; proc; flatten; "
              "chformal -assert -cover -remove t:$check a:src={here}/* %d; opt_clean; "
              "write_json {out}/{name}.json").format(boxes=os.path.join(HERE, "boxes.sv"), top=top, here=HERE,
                                                    sources=" ".join(files), out=out, name=name)
    run(["yosys", "-q", "-p", script], os.path.join(out, name + ".log"))
    run([sys.executable, os.path.join(HERE, "cut.py"), os.path.join(out, name + ".json"),
         os.path.join(out, name + "_cut.json")], os.path.join(out, name + "_cut.log"))


def write_miter(out, top):
    """Both designs on shared inputs: outputs equal in every cycle, writes equal, and
    one word whenever both read."""
    with open(os.path.join(ROOT, out, "gold_cut.json")) as handle:
        ports = json.load(handle)["modules"][top]["ports"]
    inputs = sorted(name for name, port in ports.items() if port["direction"] == "input")
    outputs = sorted(name for name, port in ports.items() if port["direction"] == "output")
    size = {name: len(port["bits"]) for name, port in ports.items()}
    macro = [name[:-len("_write")] for name in outputs if name.startswith("macro_") and name.endswith("_write")]
    lines = ["module miter ("]
    lines.append(",\n".join("  input [%d:0] %s" % (size[name] - 1, name) for name in inputs))
    lines.append(");")
    for copy in ("gold", "gate"):
        for name in outputs:
            lines.append("  wire [%d:0] %s_%s;" % (size[name] - 1, copy, name))
    for copy in ("gold", "gate"):
        connections = ["." + name + "(" + name + ")" for name in inputs]
        connections += [".%s(%s_%s)" % (name, copy, name) for name in outputs]
        lines.append("  %s u_%s (%s);" % (copy, copy, ", ".join(connections)))
    lines.append("  always @* begin")
    for name in outputs:
        if not name.startswith("macro_"):
            lines.append("    assert (gold_%s == gate_%s);" % (name, name))
    for port in macro:
        lines.append("    assert (gold_%s_write == gate_%s_write);" % (port, port))
        lines.append("    if (gold_%s_write) assert ({gold_%s_ADDR, gold_%s_DIN, gold_%s_BM} == "
                     "{gate_%s_ADDR, gate_%s_DIN, gate_%s_BM});" % ((port,) * 7))
        lines.append("    if (gold_%s_read && gate_%s_read) assert (gold_%s_ADDR == gate_%s_ADDR);" % ((port,) * 4))
    lines.append("  end")
    lines.append("endmodule")
    with open(os.path.join(ROOT, out, "miter.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def edit_copy(case, out):
    path, original, edited = case["edit"]
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    if text.count(original) != 1:
        sys.exit("prove: %s holds the text to edit %d times" % (path, text.count(original)))
    copy = os.path.join(out, os.path.basename(path))
    with open(os.path.join(ROOT, copy), "w") as handle:
        handle.write(text.replace(original, edited))
    return [copy if name == path else name for name in case["files"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--out", default=os.path.join("build", "formal"))
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()
    case = CASES[args.case]
    top = case["top"]
    out = os.path.join(args.out, args.case)
    if os.path.isdir(os.path.join(ROOT, out)):
        shutil.rmtree(os.path.join(ROOT, out))
    os.makedirs(os.path.join(ROOT, out, "edited"))

    # both designs leave reset first, and the assumptions sit in the original alone
    start = os.path.join(out, "start.sv")
    with open(os.path.join(ROOT, start), "w") as handle:
        handle.write("bind %s reset_start u_reset_start (.*);\n" % top)
    checkers = [os.path.join(HERE, name) for name in
                ["reset_start.sv"] + case.get("environment", []) + case.get("check", [])] + [start]

    if "check" not in case:
        read_design(top, case["files"] + checkers, out, "gold")
        read_design(top, edit_copy(case, os.path.join(out, "edited")), out, "gate")
        write_miter(out, top)
        script = ("read_json {out}/gold_cut.json; rename {top} gold; read_json {out}/gate_cut.json; "
                  "rename {top} gate; read_verilog -sv -formal {out}/miter.sv; hierarchy -top miter; "
                  "flatten; opt_clean; write_rtlil {out}/model.il").format(out=out, top=top)
        model = "miter"
    else:
        files = edit_copy(case, os.path.join(out, "edited")) if "edit" in case else case["files"]
        read_design(top, files + checkers, out, "design")
        script = "read_json {out}/design_cut.json; write_rtlil {out}/model.il".format(out=out)
        model = top
    run(["yosys", "-q", "-p", script], os.path.join(out, "model.log"))

    with open(os.path.join(ROOT, out, "proof.sby"), "w") as handle:
        handle.write("[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\nread_rtlil model.il\n"
                     "prep -top %s\n\n[files]\nmodel.il\n" % model)
    with open(os.path.join(ROOT, out, "sby.log"), "w") as handle:
        subprocess.run(["timeout", str(args.seconds), "sby", "-f", "proof.sby"], cwd=os.path.join(ROOT, out),
                       stdout=handle, stderr=subprocess.STDOUT)
    status_path = os.path.join(ROOT, out, "proof", "status")
    status = "ERROR"
    if os.path.exists(status_path):
        with open(status_path) as handle:
            status = (handle.read().split() or ["ERROR"])[0]

    expected = "PASS" if case["holds"] else "FAIL"
    print("%s: %s, expected %s (%s/sby.log)" % (args.case, status, expected, out))
    if status != expected:
        sys.exit(1)


if __name__ == "__main__":
    main()
