#!/usr/bin/env python3
"""Prove an edited copy of one RTL module equal to the original at its ports, or prove
a property of one module."""

import argparse
import json
import os
import re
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

LOOP = ["rtl/track_loop.sv"] + KIT

CLEAR_ZERO = ("rtl/tap_profile.sv", "clear_zero <= read_request & !answer_read;", "clear_zero <= 1'b0;")

# Register correspondence of the loop with run_q without reset: every register equal,
# except run_q before the first cycle out of reset (cfg_loaded low) and run_used before
# the second (started low). The invariants of the original say that nothing that reads
# them acts that early: a message, the first one sent, and every request that leads to
# one come after started.
LOOP_REGISTERS = {
    "conditions": {"run_q": "{cfg_loaded}", "run_used": "{started}"},
    "invariants": ["!{started} || {cfg_loaded}", "!{first_sent} || {started}", "!{line_open} || {first_sent}",
                   "!{close_b1} || {first_sent}", "{close_stage} == 0 || {first_sent}",
                   "!{apply_run} || {first_sent}", "!{apply_clear} || {first_sent}",
                   "{apply_stage} == 0 || {started}", "!{apply_config} || {started}",
                   "!{engine_for_config} || {cfg_loaded}", "!{engine_done} || {started}",
                   "{engine_stage} == 0 || {started}",
                   "{engine_count} == 0 || {engine_count} == 12 || {started}"],
}

# partition mutant 100: the second flush cycle's decode of tap_input stuck at 0
FLUSH_SECOND = ("rtl/tap_input.sv", "assign flush_second = (state == FLUSH_SECOND);", "assign flush_second = 1'b0;")

# Open, outside make formal: the base case holds to depth 3, and induction at depth 1 (after
# the invariants of an illegal line state and of the forward flags) and at depth 3 found
# no answer in 10 and 20 minutes. Register correspondence of the partition with
# flush_second stuck at 0. The phase loop
# and the pixel window agree inside a line (they load at every line start), the lane
# position a cycle later, and a lane stage whenever its ghost taint is clear. Every
# stage that carries a valid output is clear of taint, and so are the lane selects of
# valid stages. The SAD, profile and output stages take data only with their valid
# bits. With TAPS 4 the first flush cycle always issues an output, so the lanes' own
# active term covers the second one, where line_active differs.
RESAMPLE = "u_resample."
LANES = [RESAMPLE + "g_lane[%d].u_lane." % lane for lane in range(2)]
GHOST = RESAMPLE + "u_ghost."
FLUSH_REGISTERS = {
    "conditions": dict(
        # position_second shows as wrapped and second_wraps, the window as the resampler's
        [(RESAMPLE + name, "{%su_input.state} == 3'd2 || {%su_input.state} == 3'd3 || "
          "{%su_input.state} == 3'd4" % (RESAMPLE, RESAMPLE, RESAMPLE))
         for name in ("u_phase.position_first", "u_phase.wrapped", "u_phase.second_wraps", "u_phase.parity",
                      "window")]
        + [
           (RESAMPLE + "u_phase.lane_position", "{%sprev_line}" % GHOST),
           (RESAMPLE + "u_phase.slot_lane", "{%su_phase.slot_valid} != 0" % RESAMPLE),
           (RESAMPLE + "u_order.lane_stage", "1'b0")]
        + [(lane + stage, "!{%staint_%s}" % (GHOST, taint)) for lane in LANES
           for stage, taint in (("operand_select", "select"), ("operand", "operand"), ("product", "product"),
                                ("partial", "partial"), ("sum", "sum"))]
        # the lanes' pixel registers show as the ordering stage's lane_pixel
        + [(RESAMPLE + "u_order.lane_pixel", "!{%staint_pixel}" % GHOST)]
        + [("u_sad.align_value%d" % slot, "{u_sad.align_slot}[%d]" % slot) for slot in range(2)]
        + [("u_sad.select_value%d" % slot, "{u_sad.select_need}[%d]" % slot) for slot in range(2)]
        + [("u_sad.difference_value%d" % slot, "{u_sad.difference_need}[%d]" % slot) for slot in range(2)]
        + [("u_profile.pair_value%d" % slot, "{u_profile.pair_slot}[%d]" % slot) for slot in range(2)]
        + [("u_profile.half_value", "{u_profile.half_valid}")]
        # the profile's read-add-write stages carry data only with their valid bits
        + [("u_profile.%s_%s" % (stage, half), "{u_profile.%s_valid}" % stage)
           for stage in ("read", "wait", "add") for half in ("low", "high")]
        + [("u_profile.wait_forward_data", "{u_profile.wait_forward}"),
           ("u_profile.add_forward_data", "{u_profile.add_forward}")]),
    "invariants": [
        "{%su_phase.slot_valid} == 0 || ({%su_input.state} >= 3'd2 && {%sprev_line})" % (RESAMPLE, RESAMPLE, GHOST),
        "{%su_input.state} != 3'd4 || {%su_phase.slot_valid}[0]" % (RESAMPLE, RESAMPLE),
        "!{%su_phase.skip_pair}" % RESAMPLE,
        "{%su_input.state} <= 3'd4" % RESAMPLE,
        "!{u_profile.wait_forward} || {u_profile.wait_valid}",
        "!{u_profile.add_forward} || {u_profile.add_valid}",
    ] + ["{%su_order.valid_stage}[%d:%d] == 0 || !{%staint_%s}" % (RESAMPLE, 2 * k + 1, 2 * k, GHOST, taint)
         for k, taint in enumerate(("select", "operand", "product", "partial", "sum", "pixel"))]
      + ["{%su_order.valid_stage}[%d:%d] == 0 || {%su_order.lane_stage}[%d] == {gate:%su_order.lane_stage}[%d]"
         % (RESAMPLE, 2 * k + 1, 2 * k, RESAMPLE, k, RESAMPLE, k) for k in range(6)],
}

# top mutant 23: run_q of the tracking loop without reset, a flip-flop that loads cfg_run
# in every cycle, in reset too
RUN_NO_RESET = [("rtl/track_loop.sv", "      run_q <= 1'b0;\n", ""),
                ("rtl/track_loop.sv", "      run_q <= cfg_run;\n", ""),
                ("rtl/track_loop.sv", "  // the index is compared at the input register",
                 "  always_ff @(posedge clk) begin\n    run_q <= cfg_run;\n  end\n\n"
                 "  // the index is compared at the input register")]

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
    "loop_run_reset": {
        "top": "track_loop", "files": LOOP, "edit": RUN_NO_RESET, "environment": ["loop_functional.sv"],
        "start_at_reset": True, "registers": LOOP_REGISTERS, "engine": "smtbmc yices", "depth": 3, "holds": True,
    },
    "tap_flush_second": {
        "top": "pmr_tap", "files": TAP, "edit": FLUSH_SECOND, "environment": ["functional_mode.sv"],
        "ghosts": ["resample_ghost.sv"], "start_at_reset": True, "registers": FLUSH_REGISTERS,
        "engine": "smtbmc yices", "depth": 1, "holds": True,
    },
    "estimator_requests": {
        "top": "pitch_est", "files": ESTIMATOR, "check": ["estimator_requests.sv"], "holds": True,
    },
    # with requests in consecutive cycles allowed, the zero answer shows
    "profile_clear_zero_free": {
        "top": "tap_profile", "files": PROFILE, "edit": CLEAR_ZERO, "environment": [], "holds": False,
    },
    # at the ports alone, with test_mode free: the message registers' clock gate opens in
    # the second cycle after the reset, and the message output takes the stale run bit
    # (RUN set through the reset and cleared in the first cycle after it)
    "loop_run_reset_free": {
        "top": "track_loop", "files": LOOP, "edit": RUN_NO_RESET, "environment": [], "holds": False,
    },
    # the first flush cycle, which issues the line's last output with TAPS 4
    "tap_flush_first": {
        "top": "pmr_tap", "files": TAP,
        "edit": ("rtl/tap_input.sv", "assign flush_first = (state == FLUSH_FIRST);", "assign flush_first = 1'b0;"),
        "environment": ["functional_mode.sv"], "start_at_reset": True, "holds": False,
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


def read_design(top, files, out, name, start_at_reset=False):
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
         os.path.join(out, name + "_cut.json")] + (["--start-at-reset"] if start_at_reset else []),
        os.path.join(out, name + "_cut.log"))


def identifier(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def port(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def expression(text):
    """A condition or invariant: {name} is the original's register, {gate:name} the edited one's."""
    text = re.sub(r"\{gate:([^}]+)\}", lambda match: "gate_" + identifier(match.group(1)), text)
    return re.sub(r"\{([^}]+)\}", lambda match: "gold_" + identifier(match.group(1)), text)


def write_miter(out, top, case):
    """Both designs on shared inputs: outputs equal in every cycle, writes equal, and
    one word whenever both read.

    A case with registers compares every register too (exposed as outputs of both
    designs), each named one only under its condition, and asserts the case's invariants
    of the original, so that the whole set is inductive and k-induction proves it."""
    registers = case.get("registers")
    source = "exposed.json" if registers is not None else "gold_cut.json"
    with open(os.path.join(ROOT, out, source)) as handle:
        modules = json.load(handle)["modules"]
    if registers is not None:
        ports, gate_ports = modules["gold"]["ports"], modules["gate"]["ports"]
    else:
        ports = gate_ports = modules[top]["ports"]
    inputs = sorted(name for name, item in ports.items() if item["direction"] == "input")
    outputs = sorted(name for name, item in ports.items() if item["direction"] == "output" and name in gate_ports)
    gold_only = sorted(name for name, item in ports.items() if item["direction"] == "output" and name not in gate_ports)
    size = {name: len(item["bits"]) for name, item in ports.items()}
    macro = [name[:-len("_write")] for name in outputs if name.startswith("macro_") and name.endswith("_write")]
    lines = ["module miter ("]
    lines.append(",\n".join("  input [%d:0] %s" % (size[name] - 1, identifier(name)) for name in inputs))
    lines.append(");")
    for copy in ("gold", "gate"):
        for name in outputs + (gold_only if copy == "gold" else []):
            lines.append("  wire [%d:0] %s_%s;" % (size[name] - 1, copy, identifier(name)))
    for copy in ("gold", "gate"):
        connections = [".%s(%s)" % (port(name), identifier(name)) for name in inputs]
        connections += [".%s(%s_%s)" % (port(name), copy, identifier(name))
                        for name in outputs + (gold_only if copy == "gold" else [])]
        lines.append("  %s u_%s (%s);" % (copy, copy, ", ".join(connections)))
    lines.append("  always @* begin")
    conditions = (registers or {}).get("conditions", {})
    missing = [name for name in conditions if name not in outputs]
    if missing:
        sys.exit("prove: no register %s to compare" % ", ".join(missing))
    for name in outputs:
        if name.startswith("macro_"):
            continue
        if name in conditions:
            lines.append("    if (%s) assert (gold_%s == gate_%s);"
                         % (expression(conditions[name]), identifier(name), identifier(name)))
        else:
            lines.append("    assert (gold_%s == gate_%s);" % (identifier(name), identifier(name)))
    for invariant in (registers or {}).get("invariants", []):
        lines.append("    assert (%s);" % expression(invariant))
    for name in macro:
        lines.append("    assert (gold_%s_write == gate_%s_write);" % (name, name))
        lines.append("    if (gold_%s_write) assert ({gold_%s_ADDR, gold_%s_DIN, gold_%s_BM} == "
                     "{gate_%s_ADDR, gate_%s_DIN, gate_%s_BM});" % ((name,) * 7))
        lines.append("    if (gold_%s_read && gate_%s_read) assert (gold_%s_ADDR == gate_%s_ADDR);" % ((name,) * 4))
    lines.append("  end")
    lines.append("endmodule")
    with open(os.path.join(ROOT, out, "miter.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def edit_copy(case, out):
    """Apply the case's edit, one (file, original, edited) or a list of them, to copies."""
    edits = case["edit"] if isinstance(case["edit"], list) else [case["edit"]]
    texts = {}
    for path, original, edited in edits:
        if path not in texts:
            with open(os.path.join(ROOT, path)) as handle:
                texts[path] = handle.read()
        if texts[path].count(original) != 1:
            sys.exit("prove: %s holds the text to edit %d times" % (path, texts[path].count(original)))
        texts[path] = texts[path].replace(original, edited)
    copies = {}
    for path, text in texts.items():
        copy = os.path.join(out, os.path.basename(path))
        with open(os.path.join(ROOT, copy), "w") as handle:
            handle.write(text)
        copies[path] = copy
    return [copies.get(name, name) for name in case["files"]]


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
                ["reset_start.sv"] + case.get("environment", []) + case.get("ghosts", []) + case.get("check", [])] + [start]

    if "check" not in case:
        start_at_reset = case.get("start_at_reset", False)
        read_design(top, case["files"] + checkers, out, "gold", start_at_reset)
        read_design(top, edit_copy(case, os.path.join(out, "edited")), out, "gate", start_at_reset)
        if case.get("registers") is not None:
            # every register becomes an output of both designs, for the correspondence
            run(["yosys", "-q", "-p", "read_json {out}/gold_cut.json; rename {top} gold; read_json {out}/gate_cut.json; "
                 "rename {top} gate; expose -dff gold gate; write_json {out}/exposed.json".format(out=out, top=top)],
                os.path.join(out, "exposed.log"))
            designs = "read_json {out}/exposed.json".format(out=out)
        else:
            designs = ("read_json {out}/gold_cut.json; rename {top} gold; read_json {out}/gate_cut.json; "
                       "rename {top} gate").format(out=out, top=top)
        write_miter(out, top, case)
        script = ("{designs}; read_verilog -sv -formal {out}/miter.sv; hierarchy -top miter; "
                  "flatten; opt_clean; write_rtlil {out}/model.il").format(designs=designs, out=out)
        model = "miter"
    else:
        files = edit_copy(case, os.path.join(out, "edited")) if "edit" in case else case["files"]
        read_design(top, files + checkers, out, "design")
        script = "read_json {out}/design_cut.json; write_rtlil {out}/model.il".format(out=out)
        model = top
    run(["yosys", "-q", "-p", script], os.path.join(out, "model.log"))

    with open(os.path.join(ROOT, out, "proof.sby"), "w") as handle:
        depth = "depth %d\n" % case["depth"] if "depth" in case else ""
        handle.write("[options]\nmode prove\n%s\n[engines]\n%s\n\n[script]\nread_rtlil model.il\n"
                     "prep -top %s\n\n[files]\nmodel.il\n" % (depth, case.get("engine", "abc pdr"), model))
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
