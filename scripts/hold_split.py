#!/usr/bin/env python3
# Top hold buffers by class, binding scene and repair correlation
import argparse
import csv
import glob
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Netlist, read_lef_pins
from hold_buffers import REGISTER, read_components, read_connections, read_lef_sizes, trace_back, trace_forward

CLASSES = ["macro inputs", "chain inputs into partitions", "shift chains between top flops", "pt_in paths",
           "receive ports", "other"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
SCENES = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
SESSION_SCENES = ["func_SS", "func_FF", "shift_SS", "shift_FF"]
NEAR_ZERO = [2.0, 5.0, 10.0]
# An end that the routed repair brought to its margin reads at most this much above it
MARGIN_BAND_PS = 2.0
# Register paths below the clock muxes read the same slack in both modes
TIE_PS = 0.05
BINDINGS = [f"{mode}_{corner}" for mode in MODES + ["both"] for corner in CORNERS]
PARTITION = re.compile(r"u_quad_\d+$")
RECEIVE_PINS = re.compile(r"rx_(data|sync|valid)_")
FIRST_PASS_STAGE = re.compile(r"u_pass_through\.stage1_reg\[\d+\]")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")


def fail(message):
    print(f"hold split: FAIL {message}")
    sys.exit(1)


def open_or_fail(path):
    try:
        return open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_signoff(timing_dir):
    """Hold slack in ps of every endpoint in each sign-off scene, and each mode's reference register."""
    slacks = {}
    references = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(timing_dir, mode, corner, "sta.tsv")
            scene = f"{mode}_{corner}"
            found = {}
            with open_or_fail(path) as stream:
                for number, line in enumerate(stream, 1):
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "reference":
                        if len(fields) != 4:
                            fail(f"{path}:{number}: reference row has {len(fields)} fields")
                        references[scene] = (fields[1], fields[2], 1000.0 * float(fields[3]))
                    if fields[0] != "slack" or fields[1] != "min":
                        continue
                    if len(fields) != 7:
                        fail(f"{path}:{number}: hold row has {len(fields)} fields")
                    try:
                        value = 1000.0 * float(fields[4])
                    except ValueError:
                        fail(f"{path}:{number}: slack '{fields[4]}' is no number")
                    endpoint = fields[5]
                    found[endpoint] = min(value, found.get(endpoint, value))
            if not found:
                fail(f"{path}: no hold slack rows")
            if scene not in references:
                fail(f"{path}: no reference row")
            slacks[scene] = found
            print(f"hold split: sign-off {scene}: {len(found)} hold endpoints, worst {min(found.values()):.1f} ps")
    return slacks, references


def read_session(path):
    """Worst hold slack in ps of every endpoint in the repair's session, and by its scenes."""
    with open_or_fail(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if not line.startswith("#")]
    if not rows or rows[0][:3] != ["endpoint", "worst_ps", "worst_scene"]:
        fail(f"{path}: no header line")
    header = rows[0]
    columns = {name[:-3]: index for index, name in enumerate(header) if name.endswith("_ps") and name != "worst_ps"}
    if sorted(columns) != sorted(SESSION_SCENES):
        fail(f"{path}: scenes {sorted(columns)}, expected {SESSION_SCENES}")
    session = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail(f"{path}: line {number} has {len(row)} fields")
        try:
            worst = float(row[1])
            by_scene = {scene: float(row[index]) for scene, index in columns.items() if row[index] != ""}
        except ValueError:
            fail(f"{path}: line {number} has a slack that is no number")
        session[row[0]] = (worst, row[2], by_scene)
    if not session:
        fail(f"{path}: no endpoint")
    print(f"hold split: repair session: {len(session)} hold endpoints, worst "
          f"{min(value[0] for value in session.values()):.1f} ps")
    return session


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description="top hold buffers by class, binding scene and repair correlation")
    parser.add_argument("--session", required=True, help="per-endpoint hold slack of the repair's timer session")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder with MODE/CORNER/sta.tsv")
    parser.add_argument("--detail", required=True, help="hold buffer list of the own hold-buffer check")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--tree-def", help="DEF after the clock tree stage, to tell its hold buffers apart")
    parser.add_argument("--macro-lef", required=True, help="LEF of the deskew macro")
    parser.add_argument("--block-lef", required=True, help="abstract of the partition")
    parser.add_argument("--out", required=True, help="folder for the CSV tables")
    parser.add_argument("--margin", type=float, required=True,
                        help="hold margin of the routed repair that built the layout, in ps")
    arguments = parser.parse_args()
    margin = arguments.margin

    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        fail("set PLATFORM_DIR")
    cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")))
    if not cell_lefs:
        fail(f"no cell LEF under {platform}/lef")
    os.makedirs(arguments.out, exist_ok=True)

    # read the three sources
    signoff, references = read_signoff(arguments.signoff)
    session = read_session(arguments.session)
    with open_or_fail(arguments.detail) as stream:
        buffers = list(csv.DictReader(stream))
    if not buffers:
        fail(f"{arguments.detail}: no hold buffer")
    print(f"hold split: {len(buffers)} hold buffers in {arguments.detail}")

    # standard-cell area of the top, counted as the own hold-buffer check does
    sizes = read_lef_sizes(cell_lefs)
    cell_area = 0.0
    for name, master in read_components(arguments.def_file):
        if master in sizes and sizes[master][1] == "CORE" and sizes[master][2] not in ("WELLTAP", "SPACER",
                                                                                     "ANTENNACELL"):
            cell_area += sizes[master][0]
    if cell_area <= 0.0:
        fail(f"{arguments.def_file}: no standard-cell area")

    # the netlist, to trace each buffer to its loads and timed ends
    directions, _, _ = read_lef_pins(cell_lefs + [arguments.macro_lef, arguments.block_lef])
    macros = set(re.findall(r"^MACRO\s+(\S+)", open_or_fail(arguments.macro_lef).read(), re.M))
    blocks = set(re.findall(r"^MACRO\s+(\S+)", open_or_fail(arguments.block_lef).read(), re.M))
    if not macros or not blocks:
        fail("no macro or partition in the given LEF files")
    design = read_connections(arguments.def_file)
    netlist = Netlist(design, directions)
    raw_names = {name.replace("\\", ""): name for name in design["components"]}
    macro_owners = {name.replace("\\", "") for name, entry in design["components"].items()
                    if entry["master"] in macros}
    register_owners = {name.replace("\\", "") for name, entry in design["components"].items()
                       if REGISTER.match(entry["master"])}
    tree_buffers = set()
    if arguments.tree_def:
        tree_buffers = {name for name, _ in read_components(arguments.tree_def) if re.fullmatch(r"hold\d+", name)}
        print(f"hold split: {len(tree_buffers)} hold buffers already in {arguments.tree_def}")

    def point_name(point):
        owner, pin = point
        return pin if owner == "PIN" else owner.replace("\\", "") + "/" + pin

    def end_class(endpoint):
        owner, _, pin = endpoint.rpartition("/")
        if owner in macro_owners:
            return "macro inputs"
        if PARTITION.match(owner) and pin.startswith("scan_in"):
            return "chain inputs into partitions"
        if PARTITION.match(owner) and RECEIVE_PINS.match(pin):
            return "receive ports"
        if owner in register_owners and pin == "SI":
            return "shift chains between top flops"
        if FIRST_PASS_STAGE.match(owner):
            return "pt_in paths"
        return "other"

    def timed_ends(raw):
        """Register, macro, partition and port pins in the fan-out cone of a buffer."""
        ends = set()
        seen = set()
        pending = [netlist.pin_net[(raw, pin)] for pin in netlist.outputs(raw)]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in netlist.net_loads.get(net, []):
                master = None if owner == "PIN" else netlist.master(owner)
                if owner == "PIN" or master in macros or master in blocks or SEQUENTIAL.match(master):
                    ends.add(point_name((owner, pin)))
                else:
                    pending.extend(netlist.pin_net[(owner, output)] for output in netlist.outputs(owner))
        return ends

    # class and binding scene of each buffer
    signoff_worst = {}
    for scene in SCENES:
        for endpoint, value in signoff[scene].items():
            if endpoint not in signoff_worst or value < signoff_worst[endpoint][0]:
                signoff_worst[endpoint] = (value, scene)
    buffer_rows = []
    padded = defaultdict(set)
    untimed = []
    agreement = Counter()
    for entry in buffers:
        name = entry["buffer"]
        if name not in raw_names:
            fail(f"{name} of {arguments.detail} is not in {arguments.def_file}")
        raw = raw_names[name]
        near = {point_name(point) for point in trace_forward(netlist, raw)}
        start = trace_back(netlist, raw)
        start_port = start[1] if start and start[0] == "PIN" else ""
        if any(end.rpartition("/")[0] in macro_owners for end in near):
            kind = "macro inputs"
        elif RECEIVE_PINS.match(start_port):
            kind = "receive ports"
        elif any(PARTITION.match(end.rpartition("/")[0]) and end.rpartition("/")[2].startswith("scan_in")
                 for end in near):
            kind = "chain inputs into partitions"
        elif start_port.startswith("pt_in"):
            kind = "pt_in paths"
        elif any(end.rpartition("/")[0] in register_owners and end.endswith("/SI") for end in near):
            kind = "shift chains between top flops"
        else:
            kind = "other"
        agreement[(entry["class"], kind)] += 1

        # the end of the cone that sign-off reads closest to a hold miss
        ends = [end for end in timed_ends(raw) if end in signoff_worst]
        if not ends:
            untimed.append(name)
            binding = ("", "", None)
        else:
            end = min(ends, key=lambda item: (signoff_worst[item][0], item))
            value, scene = signoff_worst[end]
            corner = scene.split("_")[1]
            modes = [mode for mode in MODES if signoff[f"{mode}_{corner}"].get(end, 1e9) <= value + TIE_PS]
            binding = (end, f"{modes[0] if len(modes) == 1 else 'both'}_{corner}", value)
            padded[kind].add(end)
        session_value = session[binding[0]][0] if binding[0] in session else None
        stage = "tree" if name in tree_buffers else ("routed repair" if arguments.tree_def else "")
        buffer_rows.append({"buffer": name, "cell": entry["cell"], "area_um2": float(entry["area_um2"]),
                            "class": kind, "stage": stage, "binding_end": binding[0], "binding_scene": binding[1],
                            "signoff_ps": binding[2], "session_ps": session_value})
    print(f"hold split: traced {len(buffer_rows)} buffers, {len(untimed)} with no end that sign-off times")
    if len(untimed) > len(buffer_rows) // 100:
        fail(f"{len(untimed)} buffers reach no end with a sign-off hold slack, first {untimed[0]}")
    for (old, new), count in sorted(agreement.items()):
        print(f"hold split: {count:6d} buffers, check class '{old}', this class '{new}'")

    # table by class and binding scene
    class_rows = []
    for kind in CLASSES + ["total"]:
        members = [row for row in buffer_rows if kind in (row["class"], "total")]
        area = sum(row["area_um2"] for row in members)
        scenes = Counter(row["binding_scene"] for row in members)
        stages = Counter(row["stage"] for row in members)
        class_rows.append({"class": kind, "buffers": len(members), "area_um2": round(area, 2),
                           "share_percent": round(100.0 * area / cell_area, 2),
                           "tree_stage": stages["tree"], "routed_repair": stages["routed repair"],
                           **{scene: scenes[scene] for scene in BINDINGS}, "untimed": scenes[""]})

    # repair session against sign-off, endpoint by endpoint
    common = sorted(set(session) & set(signoff_worst))
    only_session = set(session) - set(signoff_worst)
    only_signoff = set(signoff_worst) - set(session)
    print(f"hold split: {len(common)} endpoints in both, {len(only_session)} in the session alone, "
          f"{len(only_signoff)} in sign-off alone")
    if len(common) < 0.9 * len(signoff_worst):
        fail(f"only {len(common)} of {len(signoff_worst)} sign-off endpoints found in the session")
    all_padded = set().union(*padded.values()) if padded else set()
    endpoint_rows = []
    for endpoint in common:
        value, scene = signoff_worst[endpoint]
        worst, session_scene, _ = session[endpoint]
        endpoint_rows.append({"endpoint": endpoint, "class": end_class(endpoint), "padded": int(endpoint in all_padded),
                              "session_ps": worst, "session_scene": session_scene, "signoff_ps": value,
                              "signoff_scene": scene, "difference_ps": worst - value})
    correlation_rows = []
    for kind in CLASSES + ["total"]:
        for subset in ("all", "padded", "at margin"):
            members = [row for row in endpoint_rows if kind in (row["class"], "total")
                       and (subset == "all" or row["padded"])
                       and (subset != "at margin" or row["session_ps"] <= margin + MARGIN_BAND_PS)]
            if not members:
                correlation_rows.append({"class": kind, "endpoints": subset, "count": 0})
                continue
            differences = [row["difference_ps"] for row in members]
            row = {"class": kind, "endpoints": subset, "count": len(members),
                   "difference_min_ps": round(min(differences), 2),
                   "difference_p5_ps": round(percentile(differences, 0.05), 2),
                   "difference_median_ps": round(percentile(differences, 0.5), 2),
                   "difference_p95_ps": round(percentile(differences, 0.95), 2),
                   "difference_max_ps": round(max(differences), 2),
                   "signoff_worst_ps": round(min(row["signoff_ps"] for row in members), 2),
                   "session_above_5ps": sum(1 for item in members if item["difference_ps"] > 5.0)}
            for limit in NEAR_ZERO:
                row[f"signoff_within_{limit:g}ps"] = sum(1 for item in members if item["signoff_ps"] <= limit)
            correlation_rows.append(row)

    # write the tables
    def write(name, rows, fields):
        path = os.path.join(arguments.out, name)
        with open(path, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=fields, restval="")
            writer.writeheader()
            for row in rows:
                writer.writerow({key: (f"{value:.3f}" if isinstance(value, float) else value)
                                 for key, value in row.items()})
        print(f"hold split: {len(rows)} rows in {path}")

    write("hold_split_classes.csv", class_rows, list(class_rows[0]))
    write("hold_split_buffers.csv", buffer_rows, list(buffer_rows[0]))
    write("hold_split_endpoints.csv", endpoint_rows, list(endpoint_rows[0]))
    correlation_fields = ["class", "endpoints", "count", "difference_min_ps", "difference_p5_ps",
                          "difference_median_ps", "difference_p95_ps", "difference_max_ps", "signoff_worst_ps",
                          "session_above_5ps"] + \
        [f"signoff_within_{limit:g}ps" for limit in NEAR_ZERO]
    write("hold_split_correlation.csv", correlation_rows, correlation_fields)
    with open(os.path.join(arguments.out, "hold_split_references.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["scene", "clock", "reference_pin", "arrival_ps"])
        for scene in SCENES:
            writer.writerow([scene, *references[scene][:2], f"{references[scene][2]:.1f}"])

    # print the summary
    print(f"\nhold split: top standard-cell area {cell_area:.2f} um2")
    print(f"{'class':32s} {'buffers':>7s} {'um2':>7s} {'share%':>6s} {'tree':>5s} {'eco':>5s} " +
          " ".join(f"{scene:>8s}" for scene in BINDINGS) + f" {'untimed':>7s}")
    for row in class_rows:
        print(f"{row['class']:32s} {row['buffers']:7d} {row['area_um2']:7.2f} {row['share_percent']:6.2f} "
              f"{row['tree_stage']:5d} {row['routed_repair']:5d} " +
              " ".join(f"{row[scene]:8d}" for scene in BINDINGS) + f" {row['untimed']:7d}")
    print(f"\nhold split: routed repair margin {margin:g} ps, at margin means padded and read at most "
          f"{margin + MARGIN_BAND_PS:g} ps in the session")
    print(f"{'class':32s} {'ends':>9s} {'count':>6s} {'min':>7s} {'p5':>7s} {'median':>7s} {'p95':>7s} {'max':>7s} "
          f"{'>5':>5s} {'so worst':>8s} {'<=2':>5s} {'<=5':>5s} {'<=10':>5s}  (session - sign-off, ps)")
    for row in correlation_rows:
        if not row["count"]:
            print(f"{row['class']:32s} {row['endpoints']:>9s} {0:6d}")
            continue
        print(f"{row['class']:32s} {row['endpoints']:>9s} {row['count']:6d} {row['difference_min_ps']:7.1f} "
              f"{row['difference_p5_ps']:7.1f} {row['difference_median_ps']:7.1f} {row['difference_p95_ps']:7.1f} "
              f"{row['difference_max_ps']:7.1f} {row['session_above_5ps']:5d} {row['signoff_worst_ps']:8.1f} " +
              " ".join(f"{row[f'signoff_within_{limit:g}ps']:5d}" for limit in NEAR_ZERO))
    print("\nhold split: done")


if __name__ == "__main__":
    main()
