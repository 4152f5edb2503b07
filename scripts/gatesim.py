import glob
import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
LIBERTY = PDK / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = sorted(glob.glob(str(PDK / "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_*_c2_bm_bist.v"))) + \
    [str(PDK / "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]

# read_liberty leaves out the clock gates, whose function is a latch with no data pin
CLOCK_GATE_MODEL = ROOT / "tb/models/sg13g2_slgcp_1.v"
THREADS = int(os.environ.get("THREADS", "4"))


def folder(name, default):
    """A folder named in the environment, else the default below the project's root."""
    value = os.environ.get(name)
    return pathlib.Path(value).absolute() if value else ROOT / default


# layouts of both levels and the work folders of the target scripts
PART_BUILD = folder("PART_BUILD", "build/meb_part")
TOP_BUILD = folder("TOP_BUILD", "build/meb_top")
TARGETS = folder("TARGETS_OUT", "build/targets")

# the testbench's own Verilator options
BENCH_OPTIONS = ["--timescale", "1ns/1ps", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
                 "-Wno-MODDUP", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
                 "--x-assign", "unique"]

DECLARATION = r"\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "logic"}


class CannotRun(Exception):
    pass


def run(command, log, cwd=None, env=None, timeout=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=env, timeout=timeout)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s; see {log}")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotRun(f"{pathlib.Path(command[0]).name} exited {result.returncode}; see {log}\n  " + "\n  ".join(tail))


def cell_models(folder):
    """Verilog models of the kit's cells, made from the Liberty by Yosys."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "sg13g2_cells.v"
    if not LIBERTY.exists():
        raise CannotRun(f"no Liberty at {LIBERTY}")
    if models.exists() and models.stat().st_mtime > LIBERTY.stat().st_mtime:
        return models
    script = folder / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {LIBERTY}\n"
                      f"write_verilog -noattr {models}.part\n")
    run(["yosys", "-q", str(script)], folder / "cells.log", env=dict(os.environ, TMPDIR="/tmp"))
    os.replace(f"{models}.part", models)
    return models


def scan_cells(models):
    """Names of the flops with a scan input, from the cell models."""
    text = pathlib.Path(models).read_text()
    return {name for name, ports in re.findall(r"^module (\S+)\(([^)]*)\)", text, re.M) if "SCE" in ports.split(", ")}


def statements(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return text


def modules(paths):
    """Each module's ports (direction, width) in order and its instances (master, name)."""
    found = {}
    for path in paths:
        text = statements(path)
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match[1], match[3], match[4]
            ports = {}
            order = []
            declarations = body.split(";") + re.split(r",(?=\s*(?:input|output|inout)\b)", header)
            for declaration in declarations:
                port = re.match(DECLARATION, declaration, re.S)
                if not port:
                    continue
                width = abs(int(port[2]) - int(port[3])) + 1 if port[2] else 1
                for port_name in re.split(r"\s*,\s*", port[4].strip()):
                    if port_name:
                        ports[port_name] = (port[1], width)
            for port_name in re.split(r"\s*,\s*", header.strip()):
                port_name = re.sub(r"^(input|output|inout)\s+(wire\s+|logic\s+)?(\[[^]]*\]\s*)?", "", port_name).strip()
                if port_name:
                    order.append(port_name)
            instances = re.findall(r"(?:^|;)\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", body)
            found[name] = {"ports": {port: ports[port] for port in order if port in ports},
                           "instances": [(master, inst) for master, inst in instances if master not in KEYWORDS]}
    return found


def count_cells(found, top, names):
    """Instances of the named cells below top, with every copy of a sub-module counted."""
    if top not in found:
        raise CannotRun(f"no module {top} in the netlists")
    total = 0
    for master, _ in found[top]["instances"]:
        if master in names:
            total += 1
        elif master in found:
            total += count_cells(found, master, names)
    return total


def verilate(files, folder, log, top=None, extra=()):
    """A Verilator binary of the files; without a top, every module that nothing instantiates is one."""
    folder = pathlib.Path(folder)
    name = f"V{top or 'bench'}"
    command = ["verilator", "--binary", "--timing", *BENCH_OPTIONS, *extra, "--prefix", name, "-Mdir", str(folder),
               "-j", str(THREADS)]
    if top:
        command += ["--top-module", top]
    run(command + [str(path) for path in files], log)
    return folder / name


# the kit's own cell models and the simulator hooks
KIT_CELL_MODELS = PDK / "libs.ref/sg13g2_stdcell/verilog"
HOOKS = ROOT / "tools/hooks"


def kit_cell_models():
    """The kit's Verilog cell models, primitives first."""
    models = [KIT_CELL_MODELS / "sg13g2_udp.v", KIT_CELL_MODELS / "sg13g2_stdcell.v"]
    missing = [str(path) for path in models if not path.exists()]
    if missing:
        raise CannotRun(f"no cell models at {', '.join(missing)}")
    return models


def hook(command, log, timeout=None, cwd=None):
    """Run a simulator hook that writes its own log, and stop its whole process group at the time limit."""
    try:
        process = subprocess.Popen([str(part) for part in command], cwd=cwd, start_new_session=True,
                                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is missing")
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        process.wait()
        raise CannotRun(f"{pathlib.Path(command[0]).name} ran past {timeout} s; see {log}")
    if code != 0:
        try:
            tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]
        except OSError:
            tail = ["(no log)"]
        raise CannotRun(f"{pathlib.Path(command[0]).name} exited {code}; see {log}\n  " + "\n  ".join(tail))


def four_state(files, top, folder, log, plusargs=(), timeout=None, cwd=None):
    """A four-state run from X, cell delays and timing checks off; the file list is kept in the folder."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    hook([HOOKS / "four_state.sh", listing, top, log, *plusargs], log, timeout=timeout, cwd=cwd)


def two_state(files, folder, log, top=None, extra=()):
    """Like verilate(), built by the simulator's Verilator-compatible mode."""
    folder = pathlib.Path(folder)
    name = f"V{top or 'bench'}"
    options = ["--binary", "--timing", *BENCH_OPTIONS, *extra, "--prefix", name, "-Mdir", folder, "-j", THREADS]
    if top:
        options += ["--top-module", top]
    hook([HOOKS / "two_state_build.sh", log, *options, *files], log)
    return folder / name
