"""ASAP7 cell models for simulation"""
import glob
import gzip
import os
import re
import shutil
import subprocess

FLAVORS = ("LVT", "RVT", "SLVT")

# Yosys reads every cell function from Liberty but skips the clock gate's statetable
GATE_MODEL = """
module {name} (CLK, ENA, SE, GCLK);
    input CLK;
    input ENA;
    input SE;
    output GCLK;
    reg enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched <= ENA | SE;

    assign GCLK = CLK & enable_latched;
endmodule
"""


def kit_liberty():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(home, "platforms", "asap7", "lib", "NLDM")


def build(work, say=print):
    """Write cells.v under work from the kit's slow-corner Liberty; returns its path"""
    os.makedirs(work, exist_ok=True)
    target = os.path.join(work, "cells.v")
    if os.path.exists(target):
        say(f"cell models: {target} (kept)")
        return target

    # Unpack the slow corner of each flavor
    sources = []
    for flavor in FLAVORS:
        sources += sorted(glob.glob(os.path.join(kit_liberty(), f"asap7sc7p5t_*_{flavor}_SS_nldm_*.lib*")))
    if not sources:
        raise RuntimeError(f"no ASAP7 Liberty under {kit_liberty()}")
    libs = []
    for source in sources:
        name = os.path.join(work, os.path.basename(source).removesuffix(".gz"))
        if not os.path.exists(name):
            opener = gzip.open if source.endswith(".gz") else open
            partial = f"{name}.{os.getpid()}"
            with opener(source, "rb") as read, open(partial, "wb") as write:
                shutil.copyfileobj(read, write)
            os.rename(partial, name)
        libs.append(name)

    # Translate cell functions
    script = " ".join(f"read_liberty -ignore_miss_func -nooverwrite {lib};" for lib in libs)
    functions = os.path.join(work, f"functions.{os.getpid()}.v")
    result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {functions}"],
                            capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise RuntimeError("yosys could not read the Liberty:\n" + result.stderr[-2000:])

    # Add the clock gates, which must be precontrol latches
    gates = set()
    for lib in libs:
        text = open(lib).read()
        for match in re.finditer(r"cell \((\w+)\) \{[^{}]*?clock_gating_integrated_cell : (\w+)", text):
            if match.group(2) != "latch_posedge_precontrol":
                raise RuntimeError(f"{match.group(1)} is a {match.group(2)} clock gate, which has no model here")
            gates.add(match.group(1))
    partial = f"{target}.{os.getpid()}"
    with open(partial, "w") as write:
        write.write(open(functions).read())
        for name in sorted(gates):
            write.write(GATE_MODEL.format(name=name))
    os.rename(partial, target)
    os.remove(functions)
    say(f"cell models: {target} ({len(libs)} Liberty files, {len(gates)} clock gates)")
    return target


def port_directions(paths):
    """Pin directions of every module in the given Verilog files"""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(body.group(1), {})
            for match in re.finditer(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]",
                                     body.group(2)):
                for pin in re.split(r"[\s,]+", match.group(3).strip()):
                    if pin:
                        pins[pin] = match.group(1)
    return directions
