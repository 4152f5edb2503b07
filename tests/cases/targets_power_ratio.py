#!/usr/bin/env python3
# writes targets_power_ratio_idle.vcd and _workload.vcd beside this file, with the same activity in both
import pathlib

NETS = {"clk": "!", "count[0]": "\"", "count[1]": "#", "next0": "$", "next1": "%", "high": "&"}
PINS = {"tie_high": {"L_HI": "high"}, "invert0": {"A": "count[0]", "Y": "next0"},
        "carry1": {"A": "count[0]", "B": "count[1]", "X": "next1"},
        "bit0": {"Q": "count[0]", "CLK": "clk", "D": "next0", "RESET_B": "high"},
        "bit1": {"Q": "count[1]", "CLK": "clk", "D": "next1", "RESET_B": "high"}}
CYCLES = 64
HALF_PS = 4340

here = pathlib.Path(__file__).parent
for run in ("idle", "workload"):
    lines = ["$comment written by targets_power_ratio.py $end", "$timescale 1ps $end", "$scope module bench $end", "$scope module dut $end"]
    lines += [f"$var wire 1 {code} {name.replace('[', ' [')} $end" for name, code in NETS.items()]
    for instance, pins in PINS.items():
        lines.append(f"$scope module {instance} $end")
        lines += [f"$var wire 1 {NETS[net]} {pin} $end" for pin, net in pins.items()]
        lines.append("$upscope $end")
    lines += ["$upscope $end", "$upscope $end", "$enddefinitions $end"]
    count = 0
    for cycle in range(CYCLES):
        bits = {"clk": 1, "count[0]": count & 1, "count[1]": count >> 1 & 1, "high": 1}
        bits["next0"] = 1 - bits["count[0]"]
        bits["next1"] = bits["count[0]"] ^ bits["count[1]"]
        lines.append(f"#{2 * HALF_PS * cycle}")
        lines += [f"{value}{NETS[name]}" for name, value in bits.items()]
        lines += [f"#{2 * HALF_PS * cycle + HALF_PS}", f"0{NETS['clk']}"]
        count = (count + 1) % 4
    lines.append(f"#{2 * HALF_PS * CYCLES}")
    (here / f"targets_power_ratio_{run}.vcd").write_text("\n".join(lines) + "\n")
