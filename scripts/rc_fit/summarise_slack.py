#!/usr/bin/env python3
import argparse
import csv
import os
import statistics
from collections import defaultdict

here = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--scratch", default="/var/cache/frome_tic/h2")
options = parser.parse_args()
scratch = os.path.join(options.scratch, options.level)


def read(name):
    with open(os.path.join(scratch, name)) as channel:
        return list(csv.DictReader(channel))


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def instance(pin):
    return pin.rsplit("/", 1)[0]


before = {row["endpoint"]: row for row in read("grt_platform.endpoints.csv")}
routed = {row["endpoint"]: row for row in read("route_platform.endpoints.csv")}
after = {row["endpoint"]: row for row in read("grt_fitted.endpoints.csv")}

# ENDPOINTS
# Gaps are extracted less estimated slack, so a negative gap is an estimate
# that was optimistic. The wire and cell parts are taken on the path that was
# worst at global route, the clock parts on each session's worst path.
rows = []
for endpoint, estimate in before.items():
    route = routed[endpoint]
    fitted = after[endpoint]
    same_start = instance(route["worst_startpoint"]) == instance(estimate["worst_startpoint"])
    rows.append({
        "endpoint": endpoint,
        "grt_slack": float(estimate["slack"]),
        "route_slack": float(route["slack"]),
        "fitted_slack": float(fitted["slack"]),
        "gap": float(route["slack"]) - float(estimate["slack"]),
        "fitted_gap": float(route["slack"]) - float(fitted["slack"]),
        "same_path_gap": float(route["same_path_slack"]) - float(estimate["same_path_slack"]),
        "capture_shift": float(route["capture_latency"]) - float(estimate["capture_latency"]),
        "launch_shift": (float(route["launch_latency"]) - float(estimate["launch_latency"])) if same_start else "",
        "wire_shift": float(route["same_path_wire"]) - float(estimate["same_path_wire"]),
        "cell_shift": float(route["same_path_cell"]) - float(estimate["same_path_cell"]),
        "fitted_capture_shift": float(route["capture_latency"]) - float(fitted["capture_latency"]),
        "fitted_launch_shift": (float(route["launch_latency"]) - float(fitted["launch_latency"])) if same_start else "",
        "fitted_wire_shift": float(route["same_path_wire"]) - float(fitted["same_path_wire"]),
        "fitted_cell_shift": float(route["same_path_cell"]) - float(fitted["same_path_cell"]),
    })

os.makedirs(os.path.join(here, "data"), exist_ok=True)
with open(os.path.join(here, "data", f"{options.level}_endpoints.csv"), "w", newline="") as channel:
    writer = csv.DictWriter(channel, fieldnames=list(rows[0].keys()))
    writer.writeheader()
    for row in rows:
        writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})


def spread(key, subset=rows):
    values = [row[key] for row in subset if row[key] != ""]
    return (f"median {statistics.median(values):+.3f}, p10 {percentile(values, 0.1):+.3f}, "
            f"worst {min(values):+.3f}, best {max(values):+.3f} ns over {len(values)}")


print(f"{options.level}: worst slack grt {min(r['grt_slack'] for r in rows):.3f}, "
      f"route {min(r['route_slack'] for r in rows):.3f}, fitted grt {min(r['fitted_slack'] for r in rows):.3f} "
      "(over the 100 endpoints)")
for key in ("gap", "fitted_gap", "same_path_gap", "capture_shift", "launch_shift", "wire_shift", "cell_shift",
            "fitted_capture_shift", "fitted_launch_shift", "fitted_wire_shift", "fitted_cell_shift"):
    print(f"  {key:18s} {spread(key)}")

# NETS ON THE PATHS
estimated = {row["net"]: float(row["cap"]) for row in read("grt_platform.nets.csv")}
extracted = {row["net"]: float(row["cap"]) for row in read("route_platform.nets.csv")}
refitted = {row["net"]: float(row["cap"]) for row in read("grt_fitted.nets.csv")}
common = [net for net in estimated if extracted.get(net, 0) > 0 and net in refitted]
for name, table in (("platform", estimated), ("fitted", refitted)):
    ratios = [table[net] / extracted[net] for net in common]
    print(f"  path nets, estimated/extracted C ({name}): median {statistics.median(ratios):.2f}, "
          f"p10 {percentile(ratios, 0.1):.2f}, p90 {percentile(ratios, 0.9):.2f}, "
          f"sum {sum(table[n] for n in common) / sum(extracted[n] for n in common):.2f} over {len(common)} nets, "
          f"{sum(1 for r in ratios if r < 0.5)} below 0.5")

# ROUTED AGAINST GLOBAL ROUTE
path_names = {net.replace("\\", "") for net in estimated}
global_length = {}
with open(os.path.join(scratch, "grt_platform.global.txt")) as channel:
    for line in channel:
        words = line.split()
        if len(words) == 4 and words[0] == "grt:":
            global_length[words[1].replace("\\", "")] = float(words[2])
global_layers = {row["layer"]: float(row["length"]) for row in read("grt_platform.global_layers.csv")}
routed_layers = defaultdict(float)
ratios = []
path_ratios = []
routed_vias = 0
routed_pins = 0
for row in read("nets.csv"):
    for key, value in row.items():
        if key.startswith("L_"):
            routed_layers[key[2:]] += float(value)
        elif key.startswith("N_"):
            routed_vias += int(value)
    routed_pins += int(row["pins"])
    name = row["net"].replace("\\", "")
    if global_length.get(name, 0) >= 20.0:
        ratio = float(row["length"]) / global_length[name]
        ratios.append(ratio)
        if name in path_names:
            path_ratios.append(ratio)
print(f"  routed/global length per net (global >= 20 um): median {statistics.median(ratios):.3f}, "
      f"p90 {percentile(ratios, 0.9):.3f}, over {len(ratios)} nets; path nets median "
      f"{statistics.median(path_ratios):.3f}, p90 {percentile(path_ratios, 0.9):.3f} over {len(path_ratios)}")
print(f"  total length global {sum(global_length.values()):.0f} um, routed {sum(routed_layers.values()):.0f} um")
for layer in sorted(set(global_layers) | set(routed_layers)):
    print(f"    {layer:10s} global {global_layers.get(layer, 0):10.0f} um  routed {routed_layers[layer]:10.0f} um")
print(f"  routed vias {routed_vias} on {routed_pins} pins ({routed_vias / routed_pins:.2f} per pin)")
