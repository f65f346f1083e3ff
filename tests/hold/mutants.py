#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [os.path.join(KIT, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
          os.path.join(KIT, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
          os.path.join(KIT, "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
          os.path.join(KIT, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
RTL = ["bbc_sync.sv", "bbc_reset_sync.sv", "bbc_clock_gate.sv", "bbc_bank_gate.sv", "bbc_sram_64x64.sv",
       "bbc_input.sv", "bbc_nco.sv", "bbc_mixer.sv", "bbc_mac_lane.sv", "bbc_filter_group.sv",
       "bbc_schedule.sv", "bbc_sideband.sv", "bbc_output.sv", "bbc_regs.sv", "bbc_ring.sv", "bbc.sv"]
BENCH_RUNS = {6: ["+test=hold", "+test=ring", "+test=servo", "+test=workload"],
              8: ["+test=hold +case=hold_ch8", "+test=ring", "+test=servo +case=servo_ch8",
                  "+test=workload +case=workload_ch8"]}
UNIT_CHANNELS = [4, 3]

# FAULTS IN THE HOLD LOGIC
# Each is one edit of the RTL, given as the text it replaces, which must
# occur exactly once.
GATE = "      .load        (settle && !hold[c]),\n"
MUTANTS = [
    ("write_stuck_0", "rtl/bbc_regs.sv", "hold register never loads a 1",
     "          cfg_hold[c]          <= data[3];\n",
     "          cfg_hold[c]          <= 1'b0;\n"),
    ("gate_ignores_hold", "rtl/bbc_sideband.sv", "servo gate without the hold term (hold stuck at 0)",
     GATE, "      .load        (settle),\n"),
    ("gate_always_held", "rtl/bbc_sideband.sv", "hold stuck at 1 at the servo gate",
     GATE, "      .load        (settle && !1'b1),\n"),
    ("gate_inverted", "rtl/bbc_sideband.sv", "hold term of the servo gate inverted",
     GATE, "      .load        (settle && hold[c]),\n"),
    ("reset_one", "rtl/bbc_regs.sv", "hold resets to 1",
     "        cfg_hold[c]          <= 1'b0;\n",
     "        cfg_hold[c]          <= 1'b1;\n"),
    ("readback_dropped", "rtl/bbc_regs.sv", "control bit 3 reads 0",
     "select_control <= {cfg_hold[c], cfg_enable[c]",
     "select_control <= {1'b0, cfg_enable[c]"),
    ("readback_next_channel", "rtl/bbc_regs.sv", "control bit 3 read from the next channel",
     "select_control <= {cfg_hold[c], cfg_enable[c]",
     "select_control <= {cfg_hold[(c + 1) % CHANNELS], cfg_enable[c]"),
    ("write_next_address", "rtl/bbc_regs.sv", "hold written by the next channel's control address",
     "          cfg_hold[c]          <= data[3];\n        end\n",
     "        end\n        if (write_strobe && address == 8'(8 + (c + 1) % CHANNELS)) begin\n"
     "          cfg_hold[c]          <= data[3];\n        end\n"),
    ("write_enable_bit", "rtl/bbc_regs.sv", "hold written from data bit 2",
     "          cfg_hold[c]          <= data[3];\n",
     "          cfg_hold[c]          <= data[2];\n"),
    ("hold_at_step_gate", "rtl/bbc_sideband.sv", "hold acts on the run cycle's step gate, not the servo gate",
     "      .load        (run),\n      .test_enable (scan_en),\n      .clk_gated   (clk_step)\n    );\n\n"
     "    bbc_bank_gate u_servo_gate (\n      .clk         (clk_gated[c]),\n      .rst_n       (rst_n),\n" + GATE,
     "      .load        (run && !hold[c]),\n      .test_enable (scan_en),\n      .clk_gated   (clk_step)\n    );\n\n"
     "    bbc_bank_gate u_servo_gate (\n      .clk         (clk_gated[c]),\n      .rst_n       (rst_n),\n"
     "      .load        (settle),\n"),
    ("hold_from_run_cycle", "rtl/bbc_sideband.sv", "servo gate takes the hold of the run cycle",
     "    bbc_bank_gate u_servo_gate (\n      .clk         (clk_gated[c]),\n      .rst_n       (rst_n),\n" + GATE,
     "    logic hold_late;\n\n    always_ff @(posedge clk) begin\n      hold_late <= hold[c];\n    end\n\n"
     "    bbc_bank_gate u_servo_gate (\n      .clk         (clk_gated[c]),\n      .rst_n       (rst_n),\n"
     "      .load        (settle && !hold_late),\n"),
    ("unit_next_channel", "rtl/bbc_sideband.sv", "servo gate takes the next channel's hold",
     GATE, "      .load        (settle && !hold[(c + 1) % CHANNELS]),\n"),
    ("east_takes_west", "rtl/bbc.sv", "east sideband unit takes the west unit's holds",
     "    .hold          (cfg_hold[CHANNELS-1:H]),\n", "    .hold          (cfg_hold[H-1:0]),\n"),
]

# Slot 3 exists only with four channels a sideband unit.
EIGHT_ONLY = [
    ("slot_3_ignores_hold", "rtl/bbc_sideband.sv", "servo gate of slot 3 without the hold term",
     GATE, "      .load        (settle && !(hold[c] && c != 3)),\n"),
]


def plant(source, target, mutant):
    name, path, _, old, new = mutant
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for folder in ("rtl", "tb", os.path.join("tests", "units")):
        shutil.copytree(os.path.join(source, folder), os.path.join(target, folder))
    if path is None:
        return
    file = os.path.join(target, path)
    text = open(file).read()
    if text.count(old) != 1:
        sys.exit(f"HOLD MUTANTS FAIL: the edit of {name} matches {text.count(old)} places in {path}")
    open(file, "w").write(text.replace(old, new))


def build(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode == 0


def last_line_says(log, word):
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    return any(line == word for line in lines[-8:])


def unit_runs(copy, folder):
    verdicts = {}
    for channels in UNIT_CHANNELS:
        label = f"unit{channels}"
        objects = os.path.join(folder, label)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                   "-I" + os.path.join(copy, "rtl"), "--Mdir", objects, "-o", "sim",
                   "--top-module", "bbc_sideband_tb", f"-GCHANNELS={channels}", "-GGATE_OPEN=0",
                   os.path.join(copy, "tests/units/bbc_sideband_tb.sv")]
        command += [os.path.join(copy, "rtl", name) for name in
                    ("bbc_sideband.sv", "bbc_bank_gate.sv", "bbc_clock_gate.sv")] + MODELS[:2]
        if not build(command, objects + ".build.log"):
            verdicts[label] = "build"
            continue
        log = objects + ".log"
        build([os.path.join(objects, "sim")], log)
        text = open(log, errors="replace").read()
        verdicts[label] = "pass" if "UNIT PASS" in text and "UNIT FAIL" not in text else "FAIL"
    return verdicts


def bench_runs(copy, folder, cases, channels):
    objects = os.path.join(folder, "bench")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", "4", "-DFUNCTIONAL", "--top-module", "bbc_tb"] + (["-DBBC8"] if channels == 8 else []) + [
               "-I" + os.path.join(copy, "rtl"), "-I" + os.path.join(copy, "tb"), "--Mdir", objects, "-o", "bench"]
    command += MODELS + [os.path.join(copy, "rtl", name) for name in RTL]
    command += [os.path.join(copy, "tb", "bbc_port_checks.sv"), os.path.join(copy, "tb", "bbc_tb.sv")]
    if not build(command, objects + ".build.log"):
        return {run: "build" for run in BENCH_RUNS[channels]}
    verdicts = {}
    for run in BENCH_RUNS[channels]:
        log = os.path.join(folder, run.split()[0].strip("+").replace("=", "_") + ".log")
        try:
            with open(log, "w") as handle:
                subprocess.run([os.path.join(objects, "bench")] + run.split() + ["+cases=" + cases, "+period_ns=7.142"],
                               stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=300)
        except subprocess.TimeoutExpired:
            verdicts[run] = "hang"
            continue
        verdicts[run] = "pass" if last_line_says(log, "BENCH PASS") else "FAIL"
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", nargs="?", default="build/hold_mutants")
    parser.add_argument("--channels", type=int, choices=(6, 8), default=6)
    parser.add_argument("--only", nargs="*", help="names of the mutants to plant")
    options = parser.parse_args()
    channels = options.channels
    work = os.path.abspath(os.path.join(ROOT, options.out, f"ch{channels}"))
    source = ROOT
    cases = os.path.join(source, "tests", "cases")
    case = "hold" if channels == 6 else "hold_ch8"
    if not os.path.isdir(os.path.join(cases, case)):
        sys.exit(f"HOLD MUTANTS FAIL: no case {case} in {cases}")
    os.makedirs(work, exist_ok=True)

    available = MUTANTS + (EIGHT_ONLY if channels == 8 else [])
    chosen = [mutant for mutant in available if not options.only or mutant[0] in options.only]
    if options.only and len(chosen) != len(options.only):
        sys.exit("HOLD MUTANTS FAIL: unknown mutant in " + " ".join(options.only))
    columns = [f"unit{count}" for count in UNIT_CHANNELS] + BENCH_RUNS[channels]
    rows = []
    survivors = []
    for mutant in [("none", None, "the sources as they stand", None, None)] + chosen:
        name = mutant[0]
        started = time.time()
        folder = os.path.join(work, name)
        copy = os.path.join(folder, "src")
        plant(source, copy, mutant)
        verdicts = unit_runs(copy, folder)
        verdicts.update(bench_runs(copy, folder, cases, channels))
        failing = [column for column in columns if verdicts[column] != "pass"]
        if name == "none":
            outcome = "FAIL baseline" if failing else "pass"
        elif any(verdicts[column] == "build" for column in columns):
            outcome = "FAIL edit does not build"
        elif failing:
            outcome = "caught"
        else:
            outcome = "SURVIVED"
            survivors.append(name)
        rows.append([name] + [verdicts[column] for column in columns] + [outcome, mutant[2]])
        print(f"{name}: {outcome} ({', '.join(f'{column} {verdicts[column]}' for column in columns)}), "
              f"{time.time() - started:.0f} s", flush=True)

    header = ["mutant"] + [column.split()[0].lstrip("+") for column in columns] + ["verdict", "fault"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    table = "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                      for row in [header] + rows)
    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write(table + "\n")
    print(table)
    if rows[0][-2] != "pass" or any(row[-2].startswith("FAIL") for row in rows):
        print("HOLD MUTANTS FAIL: the baseline fails or an edit does not build")
        sys.exit(1)
    if survivors:
        print(f"HOLD MUTANTS FAIL: {len(survivors)} of {len(rows) - 1} survived: {', '.join(survivors)}")
        sys.exit(1)
    print(f"HOLD MUTANTS PASS: {len(rows) - 1} of {len(rows) - 1} caught")


if __name__ == "__main__":
    main()
