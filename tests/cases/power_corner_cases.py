#!/usr/bin/env python3
# Power report cases at two corners

import os

CASES = os.path.dirname(os.path.abspath(__file__))
TILES = [f"u_tile_{index}" for index in range(8)]
SRAMS = [f"g_egress_sram\\[{index}\\].u_sram.u_macro" for index in range(2)] + \
        [f"g_ingress_sram\\[{index}\\].u_sram.u_macro" for index in range(4)]
SRAM_LEAKAGE_MW = 0.1289
WINDOWS = {
    "workload": ("4438.8 4820.5", 420),
    "partial": ("4167.1 4470.5", 334),
    "idle": ("623.0 5623.9", 5502),
}
LEAKAGE_SPLIT = {"Sequential": 0.15, "Combinational": 0.80, "Clock": 0.05}
DYNAMIC_INDEX = {"Sequential": 1, "Combinational": 2, "Clock": 0}

# Levels in mW: clock, sequential and combinational dynamic power, then leakage
TYPICAL = {
    "workload": {"top": (1.2, 1.1, 0.7, 0.008), **{tile: (1.1, 2.5, 3.8, 0.012) for tile in TILES}},
    "partial": {"top": (1.2, 1.1, 0.7, 0.008), **{tile: (1.1, 2.5, 3.8, 0.012) for tile in TILES[:2]},
                **{tile: (0.55, 0.5, 0.28, 0.014) for tile in TILES[2:]}},
    "idle": {"top": (0.54, 0.1, 0.0, 0.008), **{tile: (0.47, 0.17, 0.005, 0.014) for tile in TILES}},
}
SLOW_LEAKY = {
    "workload": {"top": (0.96, 0.88, 0.56, 0.24), **{tile: (0.88, 2.0, 3.04, 0.36) for tile in TILES}},
    "partial": {"top": (0.96, 0.88, 0.56, 0.24), **{tile: (0.88, 2.0, 3.04, 0.36) for tile in TILES[:2]},
                **{tile: (0.40, 0.30, 0.15, 0.40) for tile in TILES[2:]}},
    "idle": {"top": (0.432, 0.08, 0.0, 0.24), **{tile: (0.376, 0.136, 0.004, 0.42) for tile in TILES}},
}
SLOW_IDLE_MET = {"top": (0.432, 0.08, 0.0, 0.02), **{tile: (0.376, 0.136, 0.004, 0.03) for tile in TILES}}
SRAM_MW = {"workload": 1.133, "partial": 1.142, "idle": SRAM_LEAKAGE_MW}


def report(title, run, corner, levels, window=None, dump_prefix=""):
    window_ns, cycles = window or WINDOWS[run]
    lines = [f"# Test input for scripts/power_ratio.py, written by tests/cases/power_corner_cases.py: {title}",
             f"run {run}", "activity_source netlist", f"window_ns {window_ns}", f"steady_window_ns {window_ns}",
             f"window_cycles {cycles}", "clock_period_ns 0.909", "scope power_tb/bench/dut", "netlists top.v tile.v"]
    lines += [f"dump {tile} {dump_prefix}{run}.{tile}.vcd" for tile in TILES]
    lines += [f"corner {corner}", "parasitics top.spef tile.spef", f"sram_instances {len(SRAMS)}",
              f"tile_instances {len(TILES)}"]

    # Sum the groups from the levels, in W
    groups = {}
    for group, index in DYNAMIC_INDEX.items():
        dynamic = sum(power[index] for power in levels.values()) * 1e-3
        leakage = sum(power[3] for power in levels.values()) * LEAKAGE_SPLIT[group] * 1e-3
        groups[group] = (0.6 * dynamic, 0.4 * dynamic, leakage)
    sram = SRAM_MW[run] * 1e-3
    groups["Macro"] = (len(SRAMS) * (sram - SRAM_LEAKAGE_MW * 1e-3), 0.0, len(SRAMS) * SRAM_LEAKAGE_MW * 1e-3)
    groups["Pad"] = (0.0, 0.0, 0.0)
    total = [sum(values[column] for values in groups.values()) for column in range(3)]
    grand = sum(total)

    # Write the power groups and the SRAMs as the power session does
    lines += ["Group                  Internal  Switching    Leakage      Total",
              "                          Power      Power      Power      Power (Watts)",
              "-" * 64]
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad"):
        values = groups[group]
        lines.append(f"{group:<14}" + "".join(f" {value:10.4e}" for value in (*values, sum(values)))
                     + f" {100 * sum(values) / grand:5.1f}%")
    lines += ["-" * 64, f"{'Total':<14}" + "".join(f" {value:10.4e}" for value in (*total, grand)) + " 100.0%",
              "   Internal  Switching    Leakage      Total", "      Power      Power      Power      Power (Watts)",
              "-" * 44]
    for name in SRAMS:
        lines.append(f" {sram - SRAM_LEAKAGE_MW * 1e-3:10.4e} {0.0:10.4e} {SRAM_LEAKAGE_MW * 1e-3:10.4e} {sram:10.4e} {name}")

    # Write the levels and the annotated pins
    lines += ["Standard-cell power by level (Watts), dynamic power by group and leakage",
              f"{'level':<9} {'instance':<12} {'clock':>11} {'sequential':>11} {'combinational':>11} {'leakage':>11} {'total':>11}"]
    for level, power in levels.items():
        lines.append(f"{'level':<9} {level:<12}" + "".join(f" {value * 1e-3:11.4e}" for value in (*power, sum(power))))
    lines.append("Pins with activity of their own by level")
    pins = {level: 33963 if level == "top" else 81707 for level in levels}
    lines += [f"annotation {level:<12} {count:8d} {count:8d}" for level, count in pins.items()]
    lines += [f"vcd         {sum(pins.values())}", "unannotated     0", "Found 67 unannotated drivers.",
              "Found 0 partially unannotated drivers."]
    return "\n".join(lines) + "\n"


def write(path, text):
    path = os.path.join(CASES, path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {os.path.relpath(path, CASES)}")


def main():
    # Write a set that meets both limits at TT, and one at SS whose idle misses from leakage alone
    loads = {"workload": ("full", "full load"), "partial": ("partial", "partial load"), "idle": ("idle", "idle")}
    for run, (load, name) in loads.items():
        write(f"power_ss_idle_high/tt/{load}.rpt", report(f"{name} at TT, valid", run, "TT", TYPICAL[run]))
        write(f"power_ss_idle_high/ss/{load}.rpt",
              report(f"{name} at SS with leaky cells, where idle is about 15.6% of full load", run, "SS",
                     SLOW_LEAKY[run]))

    # Write an SS idle report that meets its limit but was made from another window than the TT one
    write("power_ss_other_activity/idle.rpt",
          report("idle at SS from a window and dumps that the TT report does not share", "idle", "SS", SLOW_IDLE_MET,
                 window=("700.0 5700.9", 5502), dump_prefix="other/"))


if __name__ == "__main__":
    main()
