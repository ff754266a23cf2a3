#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
PERIOD_PS = 889
SOURCES = ["axc_capture.sv", "axc_bank_pair.sv", "axc_sram.sv", "axc_cov_engine.sv", "axc_cov_multiplier.sv"]

# unit, parameters
UNITS = [
    ("axc_capture", {}),
    ("axc_bank_pair", {"PAIR_INDEX": 3}),
    ("axc_cov_engine", {"OLDER_TAPS": 2}),
    ("axc_cov_engine", {"OLDER_TAPS": 3}),
]
LIBRARIES = [
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]

# The real wrapper holds a kit ICG, which is timed as a wire here.
CLOCK_GATE = """module axc_clock_gate (input clk, input enable, input test_enable, output gated_clk);
  assign gated_clk = clk;
endmodule
"""


def prepare_libraries(work, platform):
    names = []
    for name in LIBRARIES:
        target = work / name.removesuffix(".gz")
        if not target.exists():
            source = platform / "lib/NLDM" / name
            opener = gzip.open if name.endswith(".gz") else open
            with opener(source, "rb") as reader, open(target, "wb") as writer:
                shutil.copyfileobj(reader, writer)
        names.append(target)
    return names


def run_unit(unit, parameters, work, libraries, macro_library, platform):
    tag = unit + "".join(f"_{key.lower()}{value}" for key, value in parameters.items())
    directory = work / tag
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "clock_gate.v").write_text(CLOCK_GATE)
    (directory / "abc.constr").write_text("set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n")
    flow = platform.parent.parent
    settings = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    liberty = " ".join(f"-liberty {library}" for library in libraries)
    sequential = libraries[-1]
    # Adders and the cell mapping follow the defaults of the flow's synthesis step.
    script = f"""
read_liberty -lib {macro_library}
read_verilog {directory / 'clock_gate.v'}
read_slang {settings} --top {unit} {' '.join(str(ROOT / 'rtl' / name) for name in SOURCES)}
synth -top {unit} -flatten -extra-map {platform.parent / 'common/lcu_kogge_stone.v'}
tee -o {directory / 'generic.stat'} stat
dfflibmap -liberty {sequential} {dont_use}
abc -script {flow / 'scripts/abc_speed.script'} -constr {directory / 'abc.constr'} -D {PERIOD_PS} {liberty} {dont_use}
opt_clean
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o {directory / 'mapped.stat'} stat {liberty}
write_verilog -noattr {directory / 'mapped.v'}
"""
    (directory / "synth.ys").write_text(script)
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-s", str(directory / "synth.ys")], capture_output=True,
                            text=True, env=environment)
    (directory / "yosys.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return tag, None, None, None, "yosys failed"

    generic = re.search(r"^\s+(\d+)\s+cells\s*$", (directory / "generic.stat").read_text(), re.M)
    mapped_text = (directory / "mapped.stat").read_text()
    mapped = re.search(r"^\s+(\d+)\s+[\d.E+]+\s+cells\s*$", mapped_text, re.M)
    if not generic or not mapped:
        return tag, None, None, None, "no cell count in the statistics"

    # Units without macros get a quick placement and fanout repair, because
    # the enables of the sums drive thousands of pins. The mapper's buffers
    # are removed first, as the flow does before placement.
    if unit == "axc_bank_pair":
        placement = ""
    else:
        placement = f"""
read_lef {platform / 'lef/asap7_tech_1x_201209.lef'}
read_lef {platform / 'lef/asap7sc7p5t_28_L_1x_220121a.lef'}
"""
    timing = f"""
{chr(10).join(f'read_liberty {library}' for library in libraries + [macro_library])}
{placement}
read_verilog {directory / 'mapped.v'}
link_design {unit}
create_clock -name clk -period {PERIOD_PS} [get_ports clk]
set_clock_uncertainty 27 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
"""
    if placement:
        timing += f"""
set_dont_use {{{' '.join(DONT_USE)}}}
initialize_floorplan -utilization 50 -aspect_ratio 0.3 -core_space 1 -site asap7sc7p5t
source {platform / 'openRoad/make_tracks.tcl'}
place_pins -hor_layers M4 -ver_layers M5
remove_buffers
global_placement -density 0.6
source {platform / 'setRC.tcl'}
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 0
estimate_parasitics -placement
"""
    timing += """
report_checks -path_delay max -format full -digits 1
report_worst_slack -max -digits 1
"""
    (directory / "timing.tcl").write_text(timing)
    tool = ["openroad", "-threads", "2", "-exit"] if placement else ["sta", "-no_init", "-exit"]
    result = subprocess.run(tool + [str(directory / "timing.tcl")], capture_output=True, text=True)
    (directory / "timing.log").write_text(result.stdout + result.stderr)
    slacks = [float(value) for value in re.findall(r"^worst slack max (-?[\d.]+)", result.stdout, re.M)]
    if result.returncode != 0 or len(slacks) != (2 if placement else 1):
        return tag, int(generic.group(1)), int(mapped.group(1)), None, "timing failed"
    return tag, int(generic.group(1)), int(mapped.group(1)), slacks, ""


def main():
    parser = argparse.ArgumentParser(description="Trial synthesis of the memory-side units: generic cells, ASAP7 cells and ideal-clock slack at SS")
    parser.add_argument("--build", type=Path, default=ROOT / "build/memory/synth")
    arguments = parser.parse_args()

    for tool in ("yosys", "sta", "openroad"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} is not installed")
            return 1
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    macro_library = platform / "lib/NLDM/fakeram_256x64.lib"
    if not macro_library.exists():
        print(f"FAIL: {macro_library} is missing")
        return 1

    arguments.build.mkdir(parents=True, exist_ok=True)
    libraries = prepare_libraries(arguments.build, platform)
    failed = False
    print(f"{'unit':32} {'generic':>8} {'ASAP7':>8} {'slack ps, before and after repair':>34}")
    for unit, parameters in UNITS:
        tag, generic, mapped, slack, problem = run_unit(unit, parameters, arguments.build, libraries,
                                                        macro_library, platform)
        if problem:
            failed = True
            print(f"{tag:32} FAIL: {problem}")
        else:
            print(f"{tag:32} {generic:8d} {mapped:8d} {'  '.join(f'{value:9.1f}' for value in slack):>34}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
