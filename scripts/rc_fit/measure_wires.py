import csv
import os
import re
import sys

import numpy
import odb

level = sys.argv[1]
build = sys.argv[2] if len(sys.argv) > 2 else "/var/cache/frome_tic/build21"
scratch = sys.argv[3] if len(sys.argv) > 3 else "/var/cache/frome_tic/h2"
data = os.path.join(os.path.dirname(os.path.abspath(__file__)), "data")

layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
cuts = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
cut_below = dict(zip(layers[:-1], cuts))

# A net counts as a sample of one layer when that layer carries this share of
# its routed length, and the net is long enough for its vias and pin stubs to
# matter little.
single_share = 0.90
single_length = 20.0

# Extraction scales capacitance per corner through *C_UNIT, resistance never.
corner_scale = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def setrc_values(path):
    wires, vias, kinds = {}, {}, {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {word: value for word, value in zip(words, words[1:] + [""]) if word.startswith("-")}
            if "-layer" in options:
                wires[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
            else:
                kind = "clock" if "-clock" in words else "signal"
                kinds[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return wires, vias, kinds


def lef_values(path):
    values = {}
    layer = None
    with open(path) as channel:
        for line in channel:
            line = line.split("#")[0]
            match = re.match(r"\s*LAYER\s+(\w+)\s*$", line)
            if match:
                layer = match.group(1)
                values[layer] = {}
                continue
            if layer is None:
                continue
            if re.match(r"\s*END\s+" + layer + r"\b", line):
                layer = None
                continue
            for key, pattern in (("res", r"\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)"),
                                 ("cpersq", r"\s*CAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)"),
                                 ("edge", r"\s*EDGECAPACITANCE\s+([\d.eE+-]+)"),
                                 ("width", r"\s*WIDTH\s+([\d.eE+-]+)\s*;")):
                match = re.match(pattern, line)
                if match and key not in values[layer]:
                    values[layer][key] = float(match.group(1))
    return values


# The rules give each metal's resistance per nm in ohms for the wire over
# substrate, which is kOhm per um.
def rules_resistance(path):
    values = {}
    with open(path) as channel:
        lines = channel.read().split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"] and words[2:] == ["RESOVER", "0"]:
            values[layers[int(words[1]) - 1]] = float(lines[index + 2].split()[3])
    return values


# ROUTED WIRES
def wire_lengths(net, dbu):
    lengths = dict.fromkeys(layers, 0.0)
    vias = dict.fromkeys(cuts, 0)
    wire = net.getWire()
    if wire is None:
        return lengths, vias
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
            previous = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            if bottom in cut_below:
                vias[cut_below[bottom]] += 1
            layer = decoder.getLayer().getName()
    return lengths, vias


# EXTRACTED NETS
# Net names lose SPEF's escapes so that they match the database's.
def read_spef(path):
    names = {}
    nets = {}
    c_unit = r_unit = 1.0
    with open(path) as channel:
        section = None
        current = None
        for line in channel:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2]]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                current = [float(words[2]) * c_unit, 0.0, 0]
                nets[name.replace("\\", "")] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    current[1] += float(words[3]) * r_unit
                    current[2] += 1
    return nets


tech_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
setrc = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/setRC.tcl")
estimate_wires, estimate_vias, estimate_kinds = setrc_values(setrc)
lef = lef_values(tech_lef)
rules = rules_resistance(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                      "platforms/ihp-sg13g2/IHP_rcx_patterns.rules"))

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, level, "route.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# The typical file is the nominal extraction: the corners differ only in
# *C_UNIT, which is checked here rather than assumed.
spef = read_spef(os.path.join(build, level, "route_typ.spef"))
for corner in ("slow", "fast"):
    with open(os.path.join(build, level, f"route_{corner}.spef")) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1])
                if abs(scale - corner_scale[corner]) > 1e-9:
                    sys.exit(f"route_{corner}.spef has *C_UNIT {scale}, expected {corner_scale[corner]}")
                break

rows = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    name = net.getName()
    key = name.replace("\\", "")
    if key not in spef:
        continue
    lengths, vias = wire_lengths(net, dbu)
    total = sum(lengths.values())
    if total <= 0:
        continue
    cap, res, resistors = spef[key]
    pins = len(net.getITerms()) + len(net.getBTerms())
    rows.append({"net": name, "type": "clock" if net.getSigType() == "CLOCK" else "signal",
                 "pins": pins, "length": total, "cap": cap, "res": res, "resistors": resistors,
                 **{f"L_{layer}": lengths[layer] for layer in layers},
                 **{f"N_{cut}": vias[cut] for cut in cuts}})

os.makedirs(os.path.join(scratch, level), exist_ok=True)
with open(os.path.join(scratch, level, "nets.csv"), "w", newline="") as channel:
    writer = csv.DictWriter(channel, fieldnames=list(rows[0].keys()))
    writer.writeheader()
    writer.writerows(rows)

length = numpy.array([[row[f"L_{layer}"] for layer in layers] for row in rows])
count = numpy.array([[row[f"N_{cut}"] for cut in cuts] for row in rows], dtype=float)
cap = numpy.array([row["cap"] for row in rows])
res = numpy.array([row["res"] for row in rows])
total = length.sum(axis=1)
clock = numpy.array([row["type"] == "clock" for row in rows])


# LEAST SQUARES
# Each net is one equation, scaled by its routed length so that short and long
# nets weigh alike per micron. Columns that come out negative are dropped and
# the fit repeated, which keeps the solution physical.
def fit(target, columns, rows_used):
    matrix = columns[rows_used] / total[rows_used, None]
    vector = target[rows_used] / total[rows_used]
    active = [i for i in range(columns.shape[1]) if columns[rows_used, i].sum() > 0]
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], vector, rcond=None)
        negative = [index for index, value in zip(active, solution) if value < 0]
        if not negative:
            break
        active = [index for index in active if index not in negative]
    values = numpy.full(columns.shape[1], numpy.nan)
    values[active] = solution
    residual = vector - matrix[:, active] @ solution
    return values, numpy.sqrt(numpy.mean(residual ** 2)) / numpy.mean(vector)


used = total >= 5.0
cap_fit, cap_error = fit(cap, numpy.hstack([length, count]), used)
res_fit, res_error = fit(res, numpy.hstack([length, count]), used)
via_res = {cut: res_fit[len(layers) + index] for index, cut in enumerate(cuts)}


def with_default(value, default):
    return default if numpy.isnan(value) else value


# ONE-LAYER SAMPLES
# Resistance samples have their vias taken off at the resistance the
# extraction gives them (the LEF's, restored by extract.tcl).
lef_via = {cut: lef[cut].get("res", 0.0) for cut in cuts}
via_part = count @ numpy.array([lef_via[cut] for cut in cuts])
summary = []
for index, layer in enumerate(layers):
    share = length[:, index] / total
    single = (share >= single_share) & (total >= single_length)
    samples_cap = cap[single] / total[single]
    samples_res = (res[single] - via_part[single]) / total[single]
    lef_layer = lef.get(layer, {})
    width = lef_layer.get("width", 0.0)
    row = {"layer": layer,
           "estimate_res": estimate_wires.get(layer, (numpy.nan, numpy.nan))[0],
           "estimate_cap": estimate_wires.get(layer, (numpy.nan, numpy.nan))[1],
           "lef_res": lef_layer.get("res", 0.0) / width * 1e-3 if width else numpy.nan,
           "lef_cap": (lef_layer.get("cpersq", 0.0) * width + 2 * lef_layer.get("edge", 0.0)) if width else numpy.nan,
           "rules_res": rules.get(layer, numpy.nan),
           "routed_um": length[:, index].sum(),
           "nets": int(single.sum())}
    for name, samples, scale in (("cap", samples_cap, 1.0), ("res", samples_res, 1e-3)):
        if len(samples):
            row[f"{name}_median"] = numpy.median(samples) * scale
            row[f"{name}_p10"] = numpy.percentile(samples, 10) * scale
            row[f"{name}_p90"] = numpy.percentile(samples, 90) * scale
        else:
            row[f"{name}_median"] = row[f"{name}_p10"] = row[f"{name}_p90"] = numpy.nan
    row["cap_fit"] = cap_fit[index]
    row["res_fit"] = res_fit[index] * 1e-3
    row["fit_nets"] = int((used & (length[:, index] > 0)).sum())
    summary.append(row)

for index, cut in enumerate(cuts):
    summary.append({"layer": cut,
                    "estimate_res": estimate_vias.get(cut, numpy.nan),
                    "lef_res": lef_via[cut] * 1e-3,
                    "vias": int(count[:, index].sum()),
                    "res_fit": via_res[cut] * 1e-3,
                    "fit_nets": int((used & (count[:, index] > 0)).sum())})

# Placement's estimate has one value for every layer and no vias, so the
# aggregate per routed micron carries the vias' resistance too.
for kind, members in (("signal", ~clock), ("clock", clock)):
    summary.append({"layer": kind,
                    "estimate_res": estimate_kinds[kind][0], "estimate_cap": estimate_kinds[kind][1],
                    "routed_um": total[members].sum(), "nets": int(members.sum()),
                    "res_median": res[members].sum() / total[members].sum() * 1e-3,
                    "cap_median": cap[members].sum() / total[members].sum()})

columns = ["layer", "estimate_res", "estimate_cap", "lef_res", "lef_cap", "rules_res", "routed_um", "vias", "nets",
           "res_median", "res_p10", "res_p90", "cap_median", "cap_p10", "cap_p90",
           "res_fit", "cap_fit", "fit_nets"]
os.makedirs(data, exist_ok=True)
with open(os.path.join(data, f"{level}_layers.csv"), "w", newline="") as channel:
    writer = csv.DictWriter(channel, fieldnames=columns, restval="")
    writer.writeheader()
    for row in summary:
        writer.writerow({key: ("" if isinstance(value, float) and numpy.isnan(value) else
                               f"{value:.5g}" if isinstance(value, float) else value)
                         for key, value in row.items()})

print(f"{level}: {len(rows)} nets, fit error C {cap_error:.1%} R {res_error:.1%}")
with open(os.path.join(data, f"{level}_layers.csv")) as channel:
    print(channel.read())
