#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

THRESHOLDS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}

MACROS = [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64",
]

# cells no stage may place, with the reason printed in the summary
DONT_USE = [
    ("*x1p*", "small drives that the platform bars to ease congestion"),
    ("*xp*", "small drives that the platform bars to ease congestion"),
    ("DFFHQx4*", "Q output and no scan twin"),
    ("DFFLQ*", "falling edge, and the design clocks on rising edges only"),
    ("SDFL*", "falling edge, and the design clocks on rising edges only"),
    ("DFFASRHQN*", "asynchronous set and clear, and no scan twin"),
    ("DHL*", "the design holds no latch"),
    ("DLLx2*", "the design holds no latch"),
    ("DLLx3*", "the design holds no latch"),
]

# cells that layout adds later, so synthesis must not pick them
SYNTH_ONLY = [
    ("SDF*", "scan flops replace plain ones after the floorplan"),
    ("DLLx1*", "kept for lock-up latches between scan chains"),
]

TIE_CELLS = ["TIEHI*", "TIELO*"]
HOLD_CELLS = ["HB1xp67*", "HB2xp67*", "HB3xp67*", "HB4xp67*"]

CLOCK_THRESHOLD = "LVT"
CLOCK_CELLS = [
    "BUFx4_*",
    "BUFx6f_*",
    "BUFx8_*",
    "BUFx12_*",
    "BUFx12f_*",
    "BUFx16f_*",
    "BUFx24_*",
    "CKINVDCx8_*",
    "CKINVDCx12_*",
    "CKINVDCx16_*",
    "CKINVDCx20_*",
]

# tightened from the kit's Liberty values, in ps
LIMITS = [
    ("max_transition", 250, "Liberty allows 320, the last index of every table; the constraints of both levels set it"),
    ("clock_max_transition", 60, "the sign-off limit on clock pin slew at the typical corner"),
]


def cells_of(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as text:
        return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text.read(), re.M)


def library(lib_dir, family, threshold, corner):
    found = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_{FAMILIES[family]}.lib*"))
    if len(found) != 1:
        sys.exit(f"expected one {family} {threshold} {corner} library in {lib_dir}, found {len(found)}")
    return found[0]


def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern, *_ in patterns)


def write(path, lines):
    path.write_text("".join(f"{line}\n" for line in lines))


def tcl_list(name, values):
    body = "".join(f"  {value}\n" for value in values)
    return f"set {name} {{\n{body}}}\n"


def make_list(name, values):
    body = "".join(f" \\\n  {value}" for value in values)
    return f"{name} :={body}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/setup")
    args = parser.parse_args()

    platform = Path(args.platform).resolve()
    lib_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # libraries by corner, RVT first
    libraries = {}
    for corner, tag in CORNERS.items():
        libraries[corner] = [library(lib_dir, family, threshold, tag) for threshold in THRESHOLDS for family in FAMILIES]
    macro_libs = [lib_dir / f"{macro}.lib" for macro in MACROS]
    macro_lefs = [lef_dir / f"{macro}.lef" for macro in MACROS]
    tech_lef = lef_dir / "asap7_tech_1x_201209.lef"
    cell_lefs = [lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in THRESHOLDS.values()]
    for path in [*macro_libs, *macro_lefs, tech_lef, *cell_lefs]:
        if not path.is_file():
            sys.exit(f"missing {path}")

    # cells of the slow corner
    cells = []
    for path in libraries["ss"]:
        cells.extend(cells_of(path))
    cells = sorted(set(cells))

    dont_use = [cell for cell in cells if matches(cell, DONT_USE)]
    synth_dont_use = sorted(set(dont_use) | {cell for cell in cells if matches(cell, SYNTH_ONLY)})
    allowed = [cell for cell in cells if cell not in dont_use]
    hold = [cell for cell in cells if matches(cell, [(pattern,) for pattern in HOLD_CELLS])]
    suffix = f"_ASAP7_75t_{THRESHOLDS[CLOCK_THRESHOLD]}"
    clock = [cell for cell in allowed if cell.endswith(suffix) and matches(cell, [(pattern,) for pattern in CLOCK_CELLS])]
    ties = [cell for cell in allowed if cell.endswith("_R") and matches(cell, [(pattern,) for pattern in TIE_CELLS])]
    if not clock or len(ties) != 2:
        sys.exit("clock or tie cells not found")

    write(out / "allowed_cells.txt", allowed)
    write(out / "dont_use.txt", dont_use)
    write(out / "synth_dont_use.txt", synth_dont_use)
    write(out / "clock_cells.txt", clock)
    write(out / "hold_cells.txt", hold)

    # the same for tool scripts and make
    tcl = [
        tcl_list("setup_ss_libs", libraries["ss"]),
        tcl_list("setup_tt_libs", libraries["tt"]),
        tcl_list("setup_ff_libs", libraries["ff"]),
        tcl_list("setup_macro_libs", macro_libs),
        f"set setup_tech_lef {tech_lef}\n",
        tcl_list("setup_cell_lefs", cell_lefs),
        tcl_list("setup_macro_lefs", macro_lefs),
        f"set setup_rc {platform / 'setRC.tcl'}\n",
        tcl_list("setup_dont_use", dont_use),
        tcl_list("setup_synth_dont_use", synth_dont_use),
        tcl_list("setup_clock_cells", clock),
        tcl_list("setup_hold_cells", hold),
        f"set setup_tie_low {{{ties[1]} L}}\n",
        f"set setup_tie_high {{{ties[0]} H}}\n",
    ]
    tcl += [f"set setup_{name} {value}\n" for name, value, _ in LIMITS]
    (out / "setup.tcl").write_text("".join(tcl))

    mk = [
        make_list("SETUP_SS_LIBS", libraries["ss"]),
        make_list("SETUP_TT_LIBS", libraries["tt"]),
        make_list("SETUP_FF_LIBS", libraries["ff"]),
        make_list("SETUP_MACRO_LIBS", macro_libs),
        f"SETUP_TECH_LEF := {tech_lef}\n",
        make_list("SETUP_CELL_LEFS", cell_lefs),
        make_list("SETUP_MACRO_LEFS", macro_lefs),
    ]
    (out / "setup.mk").write_text("".join(mk))

    # summary
    count = {name: sum(cell.endswith(f"_{tag}") for cell in allowed) for name, tag in THRESHOLDS.items()}
    summary = [
        f"Technology set-up from {platform}",
        "",
        f"Slow corner libraries: {len(libraries['ss'])} standard cell files and {len(macro_libs)} macros (typical view only).",
        f"Thresholds: {', '.join(THRESHOLDS)}, with RVT read first.",
        f"Cells in the slow corner: {len(cells)}. Allowed: {len(allowed)} "
        + f"({', '.join(f'{name} {number}' for name, number in count.items())}).",
        "",
        "Removed everywhere (dont_use.txt):",
    ]
    for pattern, reason in DONT_USE:
        number = sum(fnmatch.fnmatchcase(cell, pattern) for cell in cells)
        summary.append(f"  {pattern:<12} {number:>4}  {reason}")
    summary += ["", "Removed in synthesis as well (synth_dont_use.txt):"]
    for pattern, reason in SYNTH_ONLY:
        number = sum(fnmatch.fnmatchcase(cell, pattern) and cell not in dont_use for cell in cells)
        summary.append(f"  {pattern:<12} {number:>4}  {reason}")
    summary += [
        "",
        f"Clock tree cells (clock_cells.txt): {len(clock)} {CLOCK_THRESHOLD} buffers and inverters.",
        f"Hold delay cells (hold_cells.txt): {len(hold)}, barred with the small drives and free for hold repair only.",
        "",
        "Tightened values:",
    ]
    summary += [f"  {name:<22} {value:>4} ps  {reason}" for name, value, reason in LIMITS]
    write(out / "setup.txt", summary)
    print("\n".join(summary))


if __name__ == "__main__":
    main()
