#!/usr/bin/env python3
"""Proofs that the five surviving sign-off mutants 18, 19, 20, 21 and 101 change no output.

Each mutant is applied by a text patch to a copy of the RTL in a scratch folder, never to
rtl/. The proof scripts beside this file (m*.ys, m*.sby and their harnesses) then show the
original and the mutated unit equal; runs/mutants.rst records what each proof claims and
what it takes as given. One line per mutant is printed:

    mutant 20   PROVED      3.1 s  term adder of t7 after its Booth rows, all 2**20 operand pairs

and the exit status is 0 only if every selected mutant is PROVED. A proof that finds a
counterexample is FAILED; one that ends without a decision (an induction that does not
close, a time limit) is NOT PROVED.

    scripts/mutants/prove.py                 # all five
    scripts/mutants/prove.py --only 18 -v    # one mutant, with a line per proof step
    scripts/mutants/prove.py -j 4            # four mutants at once
    scripts/mutants/prove.py --break 20      # mutant 20 replaced by a mutation that does change
                                             # an output; the driver must then fail
    scripts/mutants/prove.py --root build/eco/src   # the same proofs on the narrow-range sources
    MUTANTS_BREAK=20,101 scripts/mutants/prove.py

Tools: yosys (with read_slang), sby, yosys-smtbmc with yices, yosys-abc.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
DEFAULT_OUT = "build/mutants"
STEP_SECONDS = 900


class ProofError(Exception):
    pass


def rtl(name):
    path = os.path.join(ROOT, name)
    if not os.path.isfile(path):
        raise ProofError(f"{name} not found")
    return open(path).read()


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise ProofError(f"{where}: expected the text '{old.strip()[:70]}' once, found it {count} times")
    return text.replace(old, new)


def require(text, snippet, where, count=1):
    found = text.count(snippet)
    if found != count:
        raise ProofError(f"{where}: expected '{snippet.strip()[:70]}' {count} time(s), found {found}; "
                         "the proof's premise must be reviewed")


def between(text, start, end, where):
    if text.count(start) != 1 or text.count(end) != 1:
        raise ProofError(f"{where}: markers '{start.strip()}' / '{end.strip()}' not found once")
    a = text.index(start)
    b = text.index(end)
    if b <= a:
        raise ProofError(f"{where}: markers out of order")
    return text[a:b]


def only_clock(text, clock, where):
    clocks = set(re.findall(r"posedge\s+(\w+)", text))
    if clocks != {clock}:
        raise ProofError(f"{where}: registers on {sorted(clocks)} after the clock-gate rewrite, expected only {clock}")


def rename_module(text, old, new, where):
    return replace_once(text, f"module {old} ", f"module {new} ", where) if f"module {old} " in text \
        else replace_once(text, f"module {old}(", f"module {new}(", where)


# --------------------------------------------------------------------------------------
# mutations: the change the sign-off run drew, and a different change at or next to the
# same place that does change an output (used with --break to show that the proof fails)

MUTANTS = {
    18: {
        "file": "rtl/models/fakeram_256x64.sv",
        "what": "u_linebuf.u_bank2.u_mem.we_in stuck at 1 in 'ce_in && we_in'",
        "patch": ("if (ce_in && we_in) begin", "if (ce_in && 1'b1) begin"),
        "break_what": "bank 2 never stores a word (we_in stuck at 0 in 'ce_in && we_in')",
        "break": ("if (ce_in && we_in) begin", "if (ce_in && 1'b0) begin"),
    },
    20: {
        "file": "rtl/fre_chroma_pred.sv",
        "what": "term_add[3].group_propagate[2][9] inverted in group_propagate[3][9] (line 195)",
        "patch": ("                        assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][i-(1<<l)];",
                  "                        assign group_propagate[l+1][i] = ((t == 3 && l == 2 && i == 9) ? ~group_propagate[l][i] : group_propagate[l][i]) & group_propagate[l][i-(1<<l)];"),
        "break_what": "term_add[3].group_propagate[2][9] inverted in group_generate[3][9] (line 188)",
        "break": ("                    assign group_generate[l+1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][i-(1<<l)]);",
                  "                    assign group_generate[l+1][i] = group_generate[l][i] | (((t == 3 && l == 2 && i == 9) ? ~group_propagate[l][i] : group_propagate[l][i]) & group_generate[l][i-(1<<l)]);"),
    },
    21: {
        "file": "rtl/fre_chroma_pred.sv",
        "what": "product[7].padded[5] stuck at 0 in neg[2] (line 275)",
        "patch": ("""        assign padded = {2'b00, s9_term[k], 1'b0};

        for (genvar j = 0; j < DIGITS; j++) begin : digit
            assign neg[j] = padded[2*j+2] & ~(padded[2*j+1] & padded[2*j]);""",
                  """        assign padded = {2'b00, s9_term[k], 1'b0};

        for (genvar j = 0; j < DIGITS; j++) begin : digit
            assign neg[j] = padded[2*j+2] & ~(((k == 7 && j == 2) ? 1'b0 : padded[2*j+1]) & padded[2*j]);"""),
        "break_what": "product[7].padded[5] stuck at 0 in one[2] (line 276)",
        "break": ("""            assign neg[j] = padded[2*j+2] & ~(padded[2*j+1] & padded[2*j]);
            assign one[j] = padded[2*j+1] ^ padded[2*j];
            assign two[j] = padded[2*j+2] ? ~(padded[2*j+1] | padded[2*j]) : padded[2*j+1] & padded[2*j];
            assign partial[j] = (({(M+1){one[j]}} & single)""",
                  """            assign neg[j] = padded[2*j+2] & ~(padded[2*j+1] & padded[2*j]);
            assign one[j] = ((k == 7 && j == 2) ? 1'b0 : padded[2*j+1]) ^ padded[2*j];
            assign two[j] = padded[2*j+2] ? ~(padded[2*j+1] | padded[2*j]) : padded[2*j+1] & padded[2*j];
            assign partial[j] = (({(M+1){one[j]}} & single)"""),
    },
    19: {
        "file": "rtl/fre_ram_2p128x64.sv",
        "what": "u_hist.u_ram.u_icg_read.en stuck at 1 at pin ENA of the read clock gate",
        "patch": ("    fre_icg u_icg_read (\n        .clk     (clk),\n        .en      (ren),",
                  "    fre_icg u_icg_read (\n        .clk     (clk),\n        .en      (1'b1),"),
        "break_what": "the read clock gate's enable stuck at 0, so the read port never loads",
        "break": ("    fre_icg u_icg_read (\n        .clk     (clk),\n        .en      (ren),",
                  "    fre_icg u_icg_read (\n        .clk     (clk),\n        .en      (1'b0),"),
    },
    101: {
        "file": "rtl/fre_cdf_build.sv",
        "what": "'stage_entry[12] != 11'd0' stuck at 1 in the load of table_wdata (line 381)",
        "patch": ("        if (stage_valid[12] && stage_entry[12] != 11'd0)\n            table_wdata <=",
                  "        if (stage_valid[12] && 1'b1)\n            table_wdata <="),
        "break_what": "'stage_entry[12] != 11'd0' changed to '!= 11'd3' in the load of table_wdata",
        "break": ("        if (stage_valid[12] && stage_entry[12] != 11'd0)\n            table_wdata <=",
                  "        if (stage_valid[12] && stage_entry[12] != 11'd3)\n            table_wdata <="),
    },
}


def mutated(number, broken):
    spec = MUTANTS[number]
    old, new = spec["break"] if broken else spec["patch"]
    return replace_once(rtl(spec["file"]), old, new, f"mutant {number} in {spec['file']}")


# --------------------------------------------------------------------------------------
# rewrites shared by the proofs

def gate_to_enable(text, gates, where):
    """Registers on a clock gate's output become registers on clk that load when the gate's
    enable (en | scan_en) is set: what the latch-based ICGx1 passes to them."""
    for gclk, enable in gates:
        text = replace_once(text, f"always_ff @(posedge {gclk}) begin",
                            f"always_ff @(posedge clk) if (({enable}) || scan_en) begin", where)
    return text


def linebuf_gates(text, where):
    require(text, "fre_icg u_icg_pack (\n        .clk     (clk),\n        .en      (even_beat),\n        .scan_en (scan_en),", where)
    require(text, "fre_icg u_icg_read (\n        .clk     (clk),\n        .en      (advance || read_return),\n        .scan_en (scan_en),", where)
    text = gate_to_enable(text, [("pack_clk", "even_beat"), ("read_clk", "advance || read_return")], where)
    only_clock(text, "clk", where)
    return text


def chroma_gates(text, where):
    require(text, "fre_icg u_icg (\n        .clk     (clk),\n        .en      (pipe_enable),\n        .scan_en (scan_en),", where)
    require(text, "fre_icg u_icg_terms (\n        .clk     (clk),\n        .en      (valid[8]),\n        .scan_en (scan_en),", where)
    if text.count("always_ff @(posedge gclk) begin") < 1:
        raise ProofError(f"{where}: no register on gclk")
    text = text.replace("always_ff @(posedge gclk) begin", "always_ff @(posedge clk) if ((pipe_enable) || scan_en) begin")
    text = gate_to_enable(text, [("term_clk", "valid[8]")], where)
    only_clock(text, "clk", where)
    return text


def tracked_memory(text, where):
    """The fakeram model reduced to the word at m18_linebuf.trk_a; other reads return
    m18_linebuf.free_rd."""
    text = replace_once(text, "logic [63:0] mem [256];", "logic [63:0] mem_trk;  // the word at m18_linebuf.trk_a", where)
    text = replace_once(text, "mem[addr_in] <= wd_in;", "if (addr_in == m18_linebuf.trk_a) mem_trk <= wd_in;", where)
    text = replace_once(text, "rd_out <= mem[addr_in];",
                        "rd_out <= (addr_in == m18_linebuf.trk_a) ? mem_trk : m18_linebuf.free_rd;", where)
    if "mem[" in text:
        raise ProofError(f"{where}: the memory is still read or written elsewhere")
    return text


# --------------------------------------------------------------------------------------
# premises: the facts about jorhat_fre.sv, fre_cdf.sv and fre_reshape.sv that the proofs
# of a unit rely on to speak for the whole design

LINEBUF_INSTANCE = """    fre_linebuf #(
        .LANES (LANES)
    ) u_linebuf (
        .clk      (pix_clk),
        .rst      (pix_rst),
        .scan_en  (scan_en),
        .s4_valid (valid_s[4]),
        .s4_sof   (sof_s[4]),
        .s4_eol   (eol_s[4]),
        .s4_odd   (odd_s[4]),
        .s4_beat  (beat_s[4]),
        .s4_bl_y  (bl_y_s4),
        .s5_y_avg (y_avg_s5)
    );"""

INPUT_INSTANCE = """        .clk          (pix_clk),
        .rst          (pix_rst),"""

CHROMA_INPUTS = """            .rst       (pix_rst),
            .scan_en   (scan_en),
            .in_valid  (valid_s[5] && pair_s5 && lane_s5 == 1'(l)),
            .in_y      (y_avg_s5),"""


def premises_18():
    top = rtl("rtl/jorhat_fre.sv")
    where = "rtl/jorhat_fre.sv"
    require(top, "    parameter int LANES = 2\n", where)
    require(top, LINEBUF_INSTANCE, where)
    require(top, INPUT_INSTANCE, where)
    require(top, CHROMA_INPUTS, where)
    require(top, "y_avg_s5", where, count=3)   # declaration, line buffer output, predictor input
    require(top, "assign pair_s4 = odd_s[4] && (LANES == 2 || !beat_s[4][0]);", where)
    require(top, "        pair_s5 <= pair_s4;", where)
    return between(top, "    // control from stage 1 to stage 5", "    // chroma pair k of an odd line", where)


def premises_101():
    where = "rtl/jorhat_fre.sv"
    top = rtl("rtl/jorhat_fre.sv")
    require(top, "table_wdata", where, count=5)   # declaration, u_cdf output, reshape input (port and net)
    require(top, "        .table_wdata       (table_wdata),", where)
    require(top, "            .table_wdata (table_wdata),", where)
    where = "rtl/fre_reshape.sv"
    reshape = rtl("rtl/fre_reshape.sv")
    require(reshape, "table_wdata", where, count=3)
    for half in ("0", "1"):
        require(reshape, f"        .ce    (table_wen[{half}] | (valid & {'~' if half == '0' else ''}read_half)),\n"
                         f"        .we    (table_wen[{half}]),", where)
    require(reshape, "        .wdata (table_wdata),", where, count=2)
    where = "rtl/models/fakeram_256x64.sv"
    ram = rtl("rtl/models/fakeram_256x64.sv")
    require(ram, "        if (ce_in && we_in) begin\n            mem[addr_in] <= wd_in;\n        end", where)
    require(ram, "wd_in", where, count=2)


# --------------------------------------------------------------------------------------
# steps

class Step:
    def __init__(self, name, kind, target, parse=None):
        self.name = name
        self.kind = kind          # "yosys" or "sby"
        self.target = target      # script or .sby file in the run folder
        self.parse = parse        # (log file, function(text) -> verdict) for yosys steps


def sat_verdict(text):
    if "model found: FAIL!" in text or "model found for base case: FAIL!" in text:
        return "FAILED"
    if "SUCCESS!" not in text and ("Induction step failed" in text or "maximum" in text):
        return "NOT PROVED"
    if "no model found: SUCCESS!" in text or "Induction step proven: SUCCESS!" in text:
        return "PROVED"
    return "ERROR"


def run_step(step, folder):
    started = time.time()
    if step.kind == "sby":
        cmd = ["sby", "-f", step.target]
    else:
        cmd = ["yosys", "-q", "-l", step.target + ".log", "-s", step.target]
    # its own process group, so that a step over its time limit is ended with the solvers it started
    proc = subprocess.Popen(cmd, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            start_new_session=True)
    try:
        output, _ = proc.communicate(timeout=STEP_SECONDS)
        timed_out = False
    except subprocess.TimeoutExpired:
        os.killpg(proc.pid, signal.SIGKILL)
        output, _ = proc.communicate()
        timed_out = True
    seconds = time.time() - started
    with open(os.path.join(folder, step.target + ".out"), "w") as handle:
        handle.write(output)
    if timed_out:
        return "NOT PROVED", seconds, f"no decision within {STEP_SECONDS} s"
    if step.kind == "sby":
        done = re.search(r"DONE \((\w+), rc=(\d+)\)", output)
        if not done:
            return "ERROR", seconds, "sby did not finish; see " + os.path.join(folder, step.target + ".out")
        status = done.group(1)
        verdict = {"PASS": "PROVED", "FAIL": "FAILED"}.get(status, "NOT PROVED")
        detail = "sby " + status
        failed = re.findall(r"failed assertion .*? at (\S+)", output)
        if failed:
            detail += " at " + ", ".join(sorted(set(failed))[:3])
        return verdict, seconds, detail
    logfile, judge = step.parse
    path = os.path.join(folder, logfile)
    text = open(path).read() if os.path.isfile(path) else ""
    if proc.returncode != 0 and not text:
        last = [line for line in output.splitlines() if line.strip()][-1:] or ["yosys failed"]
        return "ERROR", seconds, last[0]
    verdict = judge(text)
    if proc.returncode != 0 and verdict == "PROVED":
        verdict = "ERROR"
    return verdict, seconds, f"{logfile}"


def equiv_then_sat(text_equiv, text_sat):
    if "Equivalence successfully proven!" not in text_equiv:
        return "NOT PROVED" if "unproven" in text_equiv else "ERROR"
    return sat_verdict(text_sat)


# --------------------------------------------------------------------------------------
# run folders

def copy_in(folder, names):
    for name in names:
        shutil.copy(os.path.join(HERE, name), folder)


def copy_rtl(folder, names):
    for name in names:
        shutil.copy(os.path.join(ROOT, name), folder)


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def setup_18(folder, broken):
    pipe = premises_18()
    write(folder, "pipe_block.svh", pipe)
    copy_rtl(folder, ["rtl/fre_input.sv", "rtl/fre_icg.sv", "rtl/fre_carry_save.sv"])
    copy_in(folder, ["icg_model.sv", "m18_stream.sv", "m18_env.sv", "m18_env.sby", "m18_linebuf.sv",
                     "m18_linebuf.sby", "m18_chroma.sv", "m18_chroma.sby", "m18_cone.ys"])
    ram = rtl("rtl/models/fakeram_256x64.sv")
    ram_mut = rename_module(mutated(18, broken), "fakeram_256x64", "fakeram_256x64_m", "mutated fakeram")
    single = rtl("rtl/fre_ram_sp256x64.sv")
    single_mut = rename_module(single, "fre_ram_sp256x64", "fre_ram_sp256x64_m", "fre_ram_sp256x64.sv")
    single_mut = replace_once(single_mut, "fakeram_256x64 u_mem", "fakeram_256x64_m u_mem", "fre_ram_sp256x64.sv")
    linebuf = linebuf_gates(rtl("rtl/fre_linebuf.sv"), "rtl/fre_linebuf.sv")
    linebuf_mut = rename_module(linebuf, "fre_linebuf", "fre_linebuf_m", "fre_linebuf.sv")
    linebuf_mut = replace_once(linebuf_mut, "fre_ram_sp256x64 u_bank2", "fre_ram_sp256x64_m u_bank2", "fre_linebuf.sv")
    write(folder, "linebuf_orig.sv", tracked_memory(ram, "fakeram_256x64.sv") + single + linebuf)
    write(folder, "linebuf_mut.sv", tracked_memory(ram_mut, "mutated fakeram") + single_mut + linebuf_mut)
    write(folder, "chroma_enable.sv", chroma_gates(rtl("rtl/fre_chroma_pred.sv"), "rtl/fre_chroma_pred.sv"))
    return [
        Step("stage-4 stream from fre_input and the stage registers", "sby", "m18_env.sby"),
        Step("line buffer miter, bank 2 reduced to one tracked word", "sby", "m18_linebuf.sby"),
        Step("chroma predictor takes in_y only with in_valid", "sby", "m18_chroma.sby"),
        Step("out_pred depends on nothing before stage 9", "yosys", "m18_cone.ys",
             ("m18_cone.log", lambda text: "out_pred depends only" in text and "PROVED" or "ERROR")),
    ]


def setup_chroma(folder, number, broken, script, logfile, name):
    copy_rtl(folder, ["rtl/fre_carry_save.sv", "rtl/fre_icg.sv", "rtl/fre_chroma_pred.sv"])
    copy_in(folder, ["icg_model.sv", "chroma_pair.sv", script])
    write(folder, "chroma_mut.sv", rename_module(mutated(number, broken), "fre_chroma_pred", "fre_chroma_pred_m",
                                                 "mutated fre_chroma_pred"))
    return [Step(name, "yosys", script, (logfile, sat_verdict))]


def setup_20(folder, broken):
    return setup_chroma(folder, 20, broken, "m20.ys", "m20_sat.log",
                        "term adder of t7 after its Booth rows, all 2**20 operand pairs")


def setup_21(folder, broken):
    return setup_chroma(folder, 21, broken, "m21.ys", "m21_sat.log",
                        "stage 9 to out_pred, all terms, coefficients and constants")


def setup_101(folder, broken):
    premises_101()
    copy_rtl(folder, ["rtl/fre_carry_save.sv", "rtl/fre_cdf_build.sv", "rtl/fre_cdf.sv", "rtl/fre_icg.sv"])
    copy_in(folder, ["icg_model.sv", "m101.ys", "m101_blacklist.txt", "m101_wrap.v", "m101_cdf.sv", "m101_cdf.sby"])
    write(folder, "cdf_build_mut.sv", rename_module(mutated(101, broken), "fre_cdf_build", "fre_cdf_build_m",
                                                    "mutated fre_cdf_build"))

    def judge(text):
        equiv = open(os.path.join(folder, "m101_equiv.log")).read() \
            if os.path.isfile(os.path.join(folder, "m101_equiv.log")) else ""
        return equiv_then_sat(equiv, text)

    return [
        Step("builder: other registers equal, then table writes equal after the first start", "yosys", "m101.ys",
             ("m101_sat.log", judge)),
        Step("fre_cdf writes the table from the builder only while run, after a start", "sby", "m101_cdf.sby"),
    ]


def setup_19(folder, broken):
    """The read port of the register file wrapper: its only register on the read clock is the read
    word, which loads mem[raddr] when ren_in is set, at an edge that the read gate passes. The gate
    passes an edge when its enable or scan_en is set (icg_model.sv). The memory and its write port are
    the same text in both copies and see the same inputs, so both copies read the same word; it is a
    free input here. The claim: from zero, the two read words are equal at every step."""
    where = "rtl/fre_ram_2p128x64.sv"
    original = rtl(where)
    changed = mutated(19, broken)
    model = rtl("rtl/models/fakeregfile_128x64.sv")
    require(model, "    always_ff @(posedge rclk) begin\n        if (ren_in) begin\n            rdata_out <= mem[raddr_in];", "rtl/models/fakeregfile_128x64.sv")
    if model.count("posedge rclk") != 1:
        raise ProofError("rtl/models/fakeregfile_128x64.sv: more than the read word on rclk")
    for text in (original, changed):
        require(text, "        .rclk      (read_clk),", where)
        require(text, "        .ren_in    (ren),", where)
    gate = re.compile(r"fre_icg u_icg_read \(\n        \.clk     \(clk\),\n        \.en      \(([^)]*)\),\n        \.scan_en \(scan_en\),\n        \.gclk    \(read_clk\)")
    enables = []
    for text in (original, changed):
        match = gate.search(text)
        if not match:
            raise ProofError(f"{where}: the read clock gate is not as the proof reads it")
        enables.append(match.group(1))
    write(folder, "m19_miter.sv", f"""// generated by scripts/mutants/prove.py: the read word of fre_ram_2p128x64, original and mutated
module m19_miter (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ren,
    input  logic [63:0] word,
    output logic        same
);
    logic [63:0] word_o;
    logic [63:0] word_m;
    always_ff @(posedge clk) if (({enables[0]}) || scan_en) begin
        if (ren) word_o <= word;
    end
    always_ff @(posedge clk) if (({enables[1]}) || scan_en) begin
        if (ren) word_m <= word;
    end
    assign same = word_o == word_m;
endmodule
""")
    write(folder, "m19.ys", """read_verilog -sv m19_miter.sv
proc
opt_clean
tee -o m19_sat.log sat -tempinduct -prove same 1 -set-init-zero -seq 1 -maxsteps 20
""")
    return [Step("read word of the register file wrapper, gate enable against ren (induction)", "yosys", "m19.ys",
                 ("m19_sat.log", sat_verdict))]


SETUP = {18: setup_18, 19: setup_19, 20: setup_20, 21: setup_21, 101: setup_101}

SUMMARY = {
    19: "read word of the register file wrapper under the read gate (induction)",
    18: "line buffer miter (k-induction) + stage-4 stream + chroma input (PDR) + cone",
    20: "term adder of t7 after its Booth rows, all 2**20 operand pairs (SAT)",
    21: "stage-9 terms to out_pred, all inputs (SAT)",
    101: "register equivalence + table word after the first start (induction) + fre_cdf run",
}

RANK = {"PROVED": 0, "NOT PROVED": 1, "FAILED": 2, "ERROR": 3}


def prove(number, is_broken, out):
    """Run the proof steps of one mutant in its own folder; stop at the first step that
    does not prove."""
    folder = os.path.join(out, f"m{number}" + ("-break" if is_broken else ""))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    started = time.time()
    results = []
    try:
        for step in SETUP[number](folder, is_broken):
            verdict, seconds, detail = run_step(step, folder)
            results.append((step, verdict, seconds, detail))
            if verdict != "PROVED":
                break
    except ProofError as error:
        results.append((None, "ERROR", 0.0, str(error)))
    verdict = max((r[1] for r in results), key=lambda v: RANK[v]) if results else "ERROR"
    return verdict, time.time() - started, results


def main():
    global ROOT
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--only", type=int, action="append", choices=sorted(MUTANTS),
                        help="run this mutant only (repeatable)")
    parser.add_argument("--break", dest="broken", type=int, action="append", choices=sorted(MUTANTS), default=[],
                        help="replace this mutant by a mutation that changes an output (the run must then fail)")
    parser.add_argument("--out", default=DEFAULT_OUT, help=f"scratch folder (default {DEFAULT_OUT})")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="mutants proved at once (default 1)")
    parser.add_argument("-v", "--verbose", action="store_true", help="print a line per proof step")
    parser.add_argument("--root", default=ROOT,
                        help="tree whose rtl/ is proved (default the project's; build/eco/src for release 1.1)")
    args = parser.parse_args()

    ROOT = os.path.abspath(args.root)
    if not os.path.isfile(os.path.join(ROOT, "rtl", "jorhat_fre.sv")):
        parser.error(f"--root {args.root}: no rtl/jorhat_fre.sv there")

    broken = set(args.broken)
    for item in os.environ.get("MUTANTS_BREAK", "").replace(",", " ").split():
        if int(item) not in MUTANTS:
            parser.error(f"MUTANTS_BREAK: no mutant {item}")
        broken.add(int(item))
    numbers = sorted(set(args.only)) if args.only else sorted(MUTANTS)

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    total_start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(prove, number, number in broken, args.out) for number in numbers]
        worst = "PROVED"
        for number, future in zip(numbers, futures):
            verdict, seconds, results = future.result()
            spec = MUTANTS[number]
            what = spec["break_what"] + " [--break]" if number in broken else SUMMARY[number]
            print(f"mutant {number:<4} {verdict:<11} {seconds:7.1f} s  {what}", flush=True)
            if args.verbose or verdict != "PROVED":
                for step, step_verdict, step_seconds, detail in results:
                    name = step.name if step else "setup"
                    print(f"    {step_verdict:<11} {step_seconds:7.1f} s  {name}: {detail}", flush=True)
            if RANK[verdict] > RANK[worst]:
                worst = verdict
    print(f"{'all proved' if worst == 'PROVED' else 'not all proved'} in {time.time() - total_start:.1f} s"
          f" (logs in {args.out})", flush=True)
    return 0 if worst == "PROVED" else 1


if __name__ == "__main__":
    sys.exit(main())
