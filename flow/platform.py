#!/usr/bin/env python3
"""Make the run-time platform of one kit from the installed PDK."""

import argparse
import os
import shutil
import sys
from pathlib import Path

IHP_MACROS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]

SKY130_MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]

# the cells' own grid: 0.48 um sites, 3.78 um rows of nine 0.42 um tracks
IHP_TRACKS = [
    ("Metal1", 0.0, 0.48, 0.0, 0.42),
    ("Metal2", 0.0, 0.48, 0.0, 0.42),
    ("Metal3", 0.0, 0.48, 0.0, 0.42),
    ("Metal4", 0.0, 0.48, 0.0, 0.42),
    ("Metal5", 0.0, 0.48, 0.0, 0.42),
    ("TopMetal1", 1.64, 3.28, 1.64, 3.28),
    ("TopMetal2", 2.0, 4.0, 2.0, 4.0),
]

# Metal1 carries the rails and the cell pins, so global routing gets little of it
IHP_ADJUSTMENT = [
    ("Metal1", 0.8),
    ("Metal2", 0.3),
    ("Metal3", 0.3),
    ("Metal4", 0.3),
    ("Metal5", 0.3),
    ("TopMetal1", 0.3),
]


def copy(source, folder):
    if not source.is_file():
        sys.exit(f"platform: missing kit file {source}")
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / source.name
    shutil.copyfile(source, target)
    return target


def tcl_list(paths):
    return "[list " + " ".join(str(path) for path in paths) + "]"


def write_platform(out, prefix, settings):
    lines = []
    for name, value in settings:
        if isinstance(value, list):
            lines.append(f"set platform({name}) {tcl_list(value)}")
        else:
            lines.append(f"set platform({name}) {value}")
    (out / "platform.tcl").write_text("\n".join(lines) + "\n")

    # the same files for make
    lines = []
    for name, value in settings:
        if isinstance(value, list):
            lines.append(f"{prefix}_{name.upper()} := " + " ".join(str(path) for path in value))
        elif isinstance(value, Path):
            lines.append(f"{prefix}_{name.upper()} := {value}")
    (out / "platform.mk").write_text("\n".join(lines) + "\n")


def ihp(pdk_root, flow_home, out):
    kit = pdk_root / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell"
    srams = kit / "sg13g2_sram"

    tech_lef = copy(cells / "lef" / "sg13g2_tech.lef", out / "lef")
    cell_lef = copy(cells / "lef" / "sg13g2_stdcell.lef", out / "lef")
    macro_lefs = [copy(srams / "lef" / f"{macro}.lef", out / "lef") for macro in IHP_MACROS]
    cell_gds = copy(cells / "gds" / "sg13g2_stdcell.gds", out / "gds")
    macro_gds = [copy(srams / "gds" / f"{macro}.gds", out / "gds") for macro in IHP_MACROS]
    layer_map = copy(pdk_root / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map", out)

    corners = {
        "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
        "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
        "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
    }
    # the cells' Liberty is the revision that sign-off reads, the flow platform's, which
    # differs from the kit's own in about 1,800 table rows
    orfs = flow_home / "platforms" / "ihp-sg13g2"
    libs = {}
    for corner, (cell_corner, macro_corner) in corners.items():
        libs[corner] = [copy(orfs / "lib" / f"sg13g2_stdcell_{cell_corner}.lib", out / "lib")]
        for macro in IHP_MACROS:
            libs[corner].append(copy(srams / "lib" / f"{macro}_{macro_corner}.lib", out / "lib"))

    tracks = out / "tracks.tcl"
    tracks.write_text("".join(
        f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch} -y_offset {y_offset} -y_pitch {y_pitch}\n"
        for layer, x_offset, x_pitch, y_offset, y_pitch in IHP_TRACKS))

    layers = out / "layers.tcl"
    layers.write_text("".join(
        f"set_global_routing_layer_adjustment {layer} {share}\n" for layer, share in IHP_ADJUSTMENT))

    rc = copy(orfs / "setRC.tcl", out)
    rcx = copy(orfs / "rcx_patterns.rules", out)

    write_platform(out, "IHP", [
        ("kit", "ihp-sg13g2"),
        ("site", "CoreSite"),
        ("row_height", 3.78),
        ("site_width", 0.48),
        ("tech_lef", tech_lef),
        ("cell_lef", cell_lef),
        ("macro_lefs", macro_lefs),
        ("cell_gds", cell_gds),
        ("macro_gds", macro_gds),
        ("layer_map", layer_map),
        ("libs_slow", libs["slow"]),
        ("libs_typical", libs["typical"]),
        ("libs_fast", libs["fast"]),
        ("tracks", tracks),
        ("layers", layers),
        ("rc", rc),
        ("rcx_rules", rcx),
        ("tie_high", "{sg13g2_tiehi L_HI}"),
        ("tie_low", "{sg13g2_tielo L_LO}"),
        ("buffer", "sg13g2_buf_4"),
        ("dont_use", "{sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}"),
        ("scan_cells", "{sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 "
                       "sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}"),
        ("clock_gate", "sg13g2_slgcp_1"),
        ("clock_gate_test_pin", "SCE"),
        ("scan_set_cells", "{sg13g2_sdfbbp_1}"),
        ("scan_enable_pin", "SCE"),
        ("scan_data_pin", "SCD"),
        ("scan_out_pin", "Q"),
        ("power_pins", "{VDD VDD! VDDARRAY!}"),
        ("ground_pins", "{VSS VSS!}"),
    ])


def sky130(pdk_root, out):
    kit = pdk_root / "sky130A" / "libs.ref"
    cells = kit / "sky130_fd_sc_hd"
    srams = kit / "sky130_sram_macros"

    tech_lef = copy(cells / "techlef" / "sky130_fd_sc_hd__nom.tlef", out / "lef")
    cell_lef = copy(cells / "lef" / "sky130_fd_sc_hd.lef", out / "lef")
    macro_lefs = [copy(srams / "lef" / f"{macro}.lef", out / "lef") for macro in SKY130_MACROS]

    # the SRAMs have a typical view only, so it stands in at every corner
    macro_libs = [copy(srams / "lib" / f"{macro}_TT_1p8V_25C.lib", out / "lib") for macro in SKY130_MACROS]
    corners = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
    libs = {}
    for corner, name in corners.items():
        libs[corner] = [copy(cells / "lib" / f"sky130_fd_sc_hd__{name}.lib", out / "lib")] + macro_libs

    write_platform(out, "SKY130", [
        ("kit", "sky130A"),
        ("site", "unithd"),
        ("tech_lef", tech_lef),
        ("cell_lef", cell_lef),
        ("macro_lefs", macro_lefs),
        ("libs_slow", libs["slow"]),
        ("libs_typical", libs["typical"]),
        ("libs_fast", libs["fast"]),
        ("tie_high", "{sky130_fd_sc_hd__conb_1 HI}"),
        ("tie_low", "{sky130_fd_sc_hd__conb_1 LO}"),
        ("buffer", "sky130_fd_sc_hd__buf_4"),
        ("dont_use", "{sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* "
                     "sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*}"),
        ("clock_gate", "sky130_fd_sc_hd__sdlclkp_1"),
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kit", choices=["ihp", "sky130"])
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    out = args.out.resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    if args.kit == "ihp":
        ihp(pdk_root, flow_home, out)
    else:
        sky130(pdk_root, out)


if __name__ == "__main__":
    main()
