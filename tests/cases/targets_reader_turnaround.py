#!/usr/bin/env python3
# writes targets_reader_turnaround.vcd beside this file: one reader whose third trailer read comes 6 cycles after the second
import pathlib

READER = ["meb_tb", "dut", "u_part0", "u_store", "u_reader"]
CYCLES = 24
START_CYCLES = {0}
STROBE_CYCLES = {1, 6, 12, 17}

lines = ["$comment written by targets_reader_turnaround.py $end", "$timescale 1ns $end", "$scope module meb_tb $end", "$var wire 1 ! clk_core $end"]
for name in READER[1:]:
    lines.append(f"$scope module {name} $end")
lines += ["$var wire 1 \" issue_trailer $end", "$var wire 1 # start $end", "$var wire 1 $ issue_wanted $end",
          "$var wire 4 % credits [3:0] $end"]
lines += ["$upscope $end"] * len(READER)
lines += ["$enddefinitions $end", "#0", "0!", "0\"", "0#", "0$", "b1001 %"]

# signals change at the falling edge and are sampled at the next rising edge
for cycle in range(CYCLES):
    lines += [f"#{10 * cycle + 5}", "0!", f"{int(cycle in STROBE_CYCLES)}\"", f"{int(cycle in START_CYCLES)}#"]
    lines += [f"#{10 * cycle + 10}", "1!"]
pathlib.Path(__file__).with_suffix(".vcd").write_text("\n".join(lines) + "\n")
