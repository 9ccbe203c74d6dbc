#!/usr/bin/env python3
# ============================================================================
# decap_cells.py    decap capacitance and leakage from SPICE
# ============================================================================

import argparse
import gzip
import math
import os
import re
import subprocess
import sys

PDK = "/opt/pdk/asap7"
PLATFORM = "/opt/orfs/flow/platforms/asap7"
NETLIST = PDK + "/netlist/asap7sc7p5t_28_{flavour}.sp"
MODELS = PDK + "/models/ngspice/7nm_{corner}.pm"
OSDI = PDK + "/models/osdi/bsimcmg.osdi"
LEF = PLATFORM + "/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef"
LIBERTY = PLATFORM + "/lib/NLDM/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz"
CSV = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare", "decap_cells.csv")

FLAVOURS = ["L", "R", "SL"]
CORNERS = ["TT", "SS", "FF"]
DECAPS = ["DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]
INVERTER = "INVx1_ASAP7_75t_L"
STEP = 0.02
TOLERANCE = 0.30

SUBCKT = re.compile(r"^\.subckt (\S+).*?^\.ends", re.M | re.S | re.I)
RESULT = re.compile(r"^(\w+)\s*=\s*(\S+)\s*$", re.M)
RESISTOR = re.compile(r"^(r\S*\s+\S+\s+\S+\s+)(\S+)", re.M | re.I)


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Corner conditions and inverter pin A capacitance
def read_liberty(corner):
    text = read_text(LIBERTY.format(corner=corner))
    voltage = re.search(r"nom_voltage : ([\d.]+);", text)
    temperature = re.search(r"nom_temperature : (-?[\d.]+);", text)
    pin = re.search(r"cell \(" + INVERTER + r"\).*?pin \(A\).*?\bcapacitance : ([\d.]+);", text, re.S)
    if not (voltage and temperature and pin):
        fail(f"no voltage, temperature or {INVERTER} pin A capacitance in the {corner} Liberty")
    return float(voltage.group(1)), float(temperature.group(1)), float(pin.group(1))


def read_sizes(flavour):
    sizes = {}
    macro = None
    for line in read_text(LEF.format(flavour=flavour)).splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Cell subcircuit for the simulator
# The OSDI BSIM-CMG model only binds to instances named N*, and it takes
# nfin rather than W, so both are rewritten and the $ annotations dropped.
# The extraction holds resistors down to 10 uOhm, which stall the operating
# point at SS, so they are raised to 0.1 Ohm. This moves no result, because
# the RC products stay far below a picosecond and only pA flow in DC.
def cell_netlist(netlist, cell):
    blocks = {match.group(1): match.group(0) for match in SUBCKT.finditer(netlist)}
    if cell not in blocks:
        fail(f"no subckt {cell} in the netlist")
    names = [cell] + [name for name in blocks if name.startswith(f"PM_{cell}%")]
    text = "\n".join(blocks[name] for name in names)
    text = re.sub(r"\s\$\S+", "", text)
    text = re.sub(r"\sW=\S+", "", text)
    text = re.sub(r"^M", "NM", text, flags=re.M)
    text = RESISTOR.sub(lambda match: match.group(1) + str(max(float(match.group(2)), 0.1)), text)
    return text + "\n"


# Deck and run
# The pin is stepped up, held, and stepped back, and the capacitance is the
# difference of the two charges over twice the step, so the DC leakage cancels.
def simulate(work, name, netlist, corner, temperature, supplies, probe, low, high, instance):
    with open(os.path.join(work, name + ".cell.sp"), "w") as handle:
        handle.write(netlist)
    drive = f"pwl(0 {low} 50p {low} 60p {high} 250p {high} 260p {low})"
    deck = f"""* {name}
.include {MODELS.format(corner=corner)}
.include {name}.cell.sp
.temp {temperature}
{supplies.replace("DRIVE", drive)}
{instance}
.control
op
let leak = -i(vdd)
print leak
tran 0.1p 450p
meas tran qup integ i({probe}) from=40p to=240p
meas tran qdown integ i({probe}) from=240p to=440p
let cap = (qdown - qup) / {2 * (high - low):g}
print cap
.endc
.end
"""
    with open(os.path.join(work, name + ".sp"), "w") as handle:
        handle.write(deck)

    try:
        run = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=work,
                             capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{name}: ngspice did not run: {error}")
    log = run.stdout + run.stderr
    with open(os.path.join(work, name + ".log"), "w") as handle:
        handle.write(log)
    errors = [line for line in log.splitlines() if "error" in line.lower()]
    if run.returncode != 0 or errors:
        fail(f"{name}: ngspice exit {run.returncode}, {errors[:1]}, see {work}/{name}.log")

    found = dict(RESULT.findall(log))
    values = {}
    for key in ("leak", "cap"):
        try:
            values[key] = float(found[key])
        except (KeyError, ValueError):
            fail(f"{name}: measure {key} missing or not a number, see {work}/{name}.log")
        if not math.isfinite(values[key]):
            fail(f"{name}: measure {key} is {values[key]}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Decap capacitance and leakage from SPICE.")
    parser.add_argument("--work", default="/tmp/decap_cells")
    parser.add_argument("--cells", nargs="+", default=DECAPS)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {OSDI}\n")
    conditions = {corner: read_liberty(corner) for corner in CORNERS}

    # Method cross-check
    # A full swing on pin A is used here because the Liberty value is the
    # average over a whole transition, Miller charge included.
    volts, temperature, liberty_cap = conditions["TT"]
    netlist = cell_netlist(read_text(NETLIST.format(flavour="L")), INVERTER)
    supplies = f"vdd vdd 0 dc {volts}\nva a 0 dc 0 DRIVE"
    result = simulate(args.work, INVERTER + "_TT", netlist, "TT", temperature, supplies,
                      "va", 0.0, volts, f"x1 0 vdd a y {INVERTER}")
    inverter_cap = result["cap"] * 1e15
    spread = abs(inverter_cap - liberty_cap) / liberty_cap
    print(f"{INVERTER} pin A at TT   simulated {inverter_cap:.4f} fF   "
          f"Liberty {liberty_cap:.4f} fF   {100 * spread:.1f} % apart")
    if spread > TOLERANCE:
        fail(f"{INVERTER} pin A capacitance is more than {100 * TOLERANCE:.0f} % from Liberty")

    # Decap cells
    # A 20 mV step around the corner supply gives the small-signal capacitance
    # that supply noise actually sees, and it avoids the depletion region
    # that a full swing of the rail would average in.
    rows = []
    for flavour in FLAVOURS:
        text = read_text(NETLIST.format(flavour=flavour))
        sizes = read_sizes(flavour)
        for base in args.cells:
            cell = f"{base}_ASAP7_75t_{flavour}"
            netlist = cell_netlist(text, cell)
            if cell not in sizes:
                fail(f"no SIZE for {cell} in the LEF")
            width, height = sizes[cell]
            area = width * height
            for corner in CORNERS:
                volts, temperature, _ = conditions[corner]
                supplies = f"vdd vdd 0 dc {volts} DRIVE"
                result = simulate(args.work, f"{cell}_{corner}", netlist, corner, temperature,
                                  supplies, "vdd", volts - STEP / 2, volts + STEP / 2,
                                  f"x1 0 vdd {cell}")
                cap = result["cap"] * 1e15
                rows.append([flavour, corner, cell, f"{volts:g}", f"{temperature:g}",
                             f"{width:g}", f"{area:.5f}", f"{cap:.4f}", f"{cap / area:.3f}",
                             f"{result['leak'] * volts * 1e9:.3g}"])

    # Table
    header = ["flavour", "corner", "cell", "supply_v", "temp_c", "width_um", "area_um2",
              "cap_fF", "cap_fF_per_um2", "leakage_nW"]
    os.makedirs(os.path.dirname(CSV), exist_ok=True)
    with open(CSV, "w") as handle:
        handle.write("# Generated by scripts/decap_cells.py, do not edit by hand.\n")
        handle.write(f"# cap_fF is the charge of a {STEP * 1000:g} mV supply step divided by the step.\n")
        handle.write("# leakage_nW is the DC supply current times the supply. It is gate tunnelling\n")
        handle.write("# almost entirely, and the simulator resolves it to about 0.2 pA.\n")
        for row in [header] + rows:
            handle.write(",".join(row) + "\n")
    for row in [header] + rows:
        print(f"{row[0]:<8}{row[1]:<7}{row[2]:<22}" + "".join(f"{value:>15}" for value in row[3:]))
    print(f"wrote {os.path.normpath(CSV)}, {len(rows)} rows")


if __name__ == "__main__":
    main()
