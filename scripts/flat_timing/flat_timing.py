#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py  Flat timing of the top and slices by mode
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
MACRO_LIBERTY = PLATFORM / "lib" / "NLDM" / "fakeram_256x64.lib"
VOLTAGE_THRESHOLDS = "RVT LVT SLVT"

MODES = ("func", "shift", "mbist")
CORNERS = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
FIGURE_KEYS = (
    "slices", "spef_levels", "unannotated_timed", "unannotated_dangling",
    "unannotated_constant", "partially_annotated",
    "setup_worst_ps", "setup_tns_ps", "setup_failing",
    "hold_worst_ps", "hold_tns_ps", "hold_failing",
    "slice_setup_worst_ps", "slice_hold_worst_ps",
)
PATH_SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class FlatError(Exception):
    pass


# ============================================================================
# Libraries
# ============================================================================
def corner_liberty(corner):
    """The flow's Liberty list of a corner, as the platform configuration makes it."""
    query = (f"include {PLATFORM}/config.mk\n"
             f"show:\n\t@echo $({CORNERS[corner]})\n")
    result = subprocess.run(
        ["make", "-s", "-f", "-", f"PLATFORM_DIR={PLATFORM}", f"ASAP7_USE_VT={VOLTAGE_THRESHOLDS}",
         "LIB_MODEL=NLDM", "show"],
        input=query, capture_output=True, text=True)
    files = result.stdout.split()
    if result.returncode or not files:
        raise FlatError(f"no {corner} Liberty list from {PLATFORM}/config.mk: {result.stderr.strip()}")
    files.append(str(MACRO_LIBERTY))
    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if missing:
        raise FlatError(f"missing Liberty: {' '.join(missing)}")
    return files


# ============================================================================
# Tool runs
# ============================================================================
def run_tool(timer, script, environment, log):
    command = [timer, "-exit", "-no_init", "-threads", "1", str(script)]
    start = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(command, env={**os.environ, **environment},
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    return status, time.monotonic() - start


def write_views(arguments, views):
    """Netlist and parasitics of each level from its layout database."""
    views.mkdir(parents=True, exist_ok=True)
    liberty = " ".join(corner_liberty("slow"))
    for level, database in (("tau_slice", arguments.slice_db), ("tau_top", arguments.top_db)):
        if not database.is_file():
            raise FlatError(f"missing layout database {database}")
        netlist = views / f"{level}.v"
        spef = views / f"{level}.spef"
        for stale in (netlist, spef):
            stale.unlink(missing_ok=True)
        environment = {
            "FLAT_DB": str(database), "FLAT_NETLIST": str(netlist), "FLAT_SPEF": str(spef),
            "FLAT_PARASITICS": arguments.parasitics, "FLAT_LIBERTY": liberty,
            "FLOW_HOME": str(FLOW_HOME),
        }
        log = views / f"{level}.log"
        status, seconds = run_tool(arguments.timer, HERE / "level_views.tcl", environment, log)
        print(f"views {level}: exit {status}, {seconds:.1f} s, log {log}")
        if status or not netlist.is_file():
            raise FlatError(f"views of {level} failed, see {log}")
        if arguments.parasitics != "none" and not spef.is_file():
            raise FlatError(f"no SPEF of {level}, see {log}")
        setattr(arguments, f"{level[4:]}_netlist", netlist)
        setattr(arguments, f"{level[4:]}_spef", spef if arguments.parasitics != "none" else None)


# ============================================================================
# Report reading
# ============================================================================
def read_figures(path):
    figures = {}
    unannotated = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(None, 1)
        if len(words) != 2:
            raise FlatError(f"{path}:{number}: cannot read '{line}'")
        if words[0] == "unannotated":
            unannotated.append(words[1].strip())
        else:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                raise FlatError(f"{path}:{number}: cannot read '{line}'") from None
    missing = [key for key in FIGURE_KEYS if key not in figures]
    if missing:
        raise FlatError(f"{path}: no {' '.join(missing)}")
    return figures, unannotated


def read_paths(path):
    """Startpoint, endpoint, group and slack of each path, in report order."""
    paths = []
    current = {}
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split(":", 1)[1].strip()}
        elif line.startswith("Endpoint:"):
            current["end"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        else:
            match = PATH_SLACK.match(line)
            if match and {"start", "end", "group"} <= current.keys():
                current["slack"] = float(match.group(1))
                paths.append(current)
                current = {}
    return paths


def place(name):
    match = re.match(r"g_slice\[(\d+)\]\.u_slice/", name)
    return f"slice {match.group(1)}" if match else "top"


def region(path):
    start = place(path["start"].split()[0])
    end = place(path["end"].split()[0])
    return start if start == end else f"{start} to {end}"


# ============================================================================
# One session
# ============================================================================
def run_session(arguments, mode, corner, liberty):
    reports = arguments.out / f"{mode}_{corner}"
    reports.mkdir(parents=True, exist_ok=True)
    for stale in reports.iterdir():
        stale.unlink()
    environment = {
        "FLAT_LIBERTY": " ".join(liberty),
        "FLAT_SLICE_NETLIST": str(arguments.slice_netlist),
        "FLAT_TOP_NETLIST": str(arguments.top_netlist),
        "FLAT_SLICE_SPEF": str(arguments.slice_spef or ""),
        "FLAT_TOP_SPEF": str(arguments.top_spef or ""),
        "FLAT_SLICE_COUNT": str(arguments.slices),
        "FLAT_SDC": str(arguments.constraints / f"{mode}.sdc"),
        "FLAT_SLICE_MARGINS": str(arguments.slice_margins),
        "FLAT_CLOCKS": arguments.clocks,
        "FLAT_REPORTS": str(reports),
    }
    log = reports / "session.log"
    status, seconds = run_tool(arguments.timer, HERE / "flat_session.tcl", environment, log)
    result = {"mode": mode, "corner": corner, "seconds": seconds, "faults": [], "log": log}
    if status:
        errors = [line for line in log.read_text(errors="replace").splitlines()
                  if line.startswith(("Error", "[ERROR"))]
        result["faults"].append(f"session exit {status} ({errors[-1] if errors else 'no error line'}), see {log}")
        return result
    try:
        figures, unannotated = read_figures(reports / "figures.txt")
        setup_paths = read_paths(reports / "setup_paths.rpt")
        hold_paths = read_paths(reports / "hold_paths.rpt")
    except (OSError, FlatError) as error:
        result["faults"].append(f"report missing or unread: {error}")
        return result
    result.update(figures=figures, setup_paths=setup_paths, hold_paths=hold_paths)

    # The reports must agree with the figures
    for kind, paths in (("setup", setup_paths), ("hold", hold_paths)):
        if not paths:
            result["faults"].append(f"no {kind} path read from {reports}/{kind}_paths.rpt")
        elif abs(paths[0]["slack"] - figures[f"{kind}_worst_ps"]) > 0.02:
            result["faults"].append(
                f"{kind} report starts at {paths[0]['slack']} ps, figures give {figures[f'{kind}_worst_ps']} ps")
    if figures["slices"] != arguments.slices:
        result["faults"].append(f"{figures['slices']:.0f} slices timed, expected {arguments.slices}")
    expected_spef = (arguments.slice_spef is not None) + (arguments.top_spef is not None)
    if figures["spef_levels"] != expected_spef:
        result["faults"].append(f"{figures['spef_levels']:.0f} levels annotated, expected {expected_spef}")
    if figures["unannotated_timed"] or figures["partially_annotated"]:
        result["faults"].append(
            f"{figures['unannotated_timed']:.0f} timed drivers without parasitics and "
            f"{figures['partially_annotated']:.0f} partly annotated, for example {' '.join(unannotated[:3])}")
    return result


# ============================================================================
# Summary
# ============================================================================
def read_level_summary(text):
    level, _, path = text.partition("=")
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                pass
    return level, path, figures


def write_summary(arguments, results, total_seconds):
    lines = []
    top_parasitics = "SPEF " + str(arguments.top_spef) if arguments.top_spef else "none"
    slice_parasitics = "SPEF " + str(arguments.slice_spef) if arguments.slice_spef else "none"
    if arguments.parasitics == "placement" and arguments.top_spef:
        top_parasitics = slice_parasitics = "placement estimate (not extracted)"
    lines += [
        "Flat timing of tau_top with every tau_slice linked from its netlist",
        "",
        f"Top netlist        {arguments.top_netlist}",
        f"Slice netlist      {arguments.slice_netlist}",
        f"Top parasitics     {top_parasitics}",
        f"Slice parasitics   {slice_parasitics}",
        f"Clocks             {arguments.clocks}",
        f"Timer              {arguments.timer}",
        "",
        f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'setup TNS':>11} {'failing':>8} "
        f"{'hold ps':>9} {'hold TNS':>10} {'failing':>8} {'time s':>7}  status",
    ]
    for result in results:
        figures = result.get("figures")
        status = "FAIL " + "; ".join(result["faults"]) if result["faults"] else "ok"
        if figures:
            lines.append(
                f"{result['mode']:<6} {result['corner']:<6} {figures['setup_worst_ps']:>9.1f} "
                f"{figures['setup_tns_ps']:>11.1f} {figures['setup_failing']:>8.0f} "
                f"{figures['hold_worst_ps']:>9.1f} {figures['hold_tns_ps']:>10.1f} "
                f"{figures['hold_failing']:>8.0f} {result['seconds']:>7.1f}  {status}")
        else:
            lines.append(f"{result['mode']:<6} {result['corner']:<6} {'-':>9} {'-':>11} {'-':>8} "
                         f"{'-':>9} {'-':>10} {'-':>8} {result['seconds']:>7.1f}  {status}")
    lines.append(f"Sessions: {len(results)}, wall time {total_seconds:.1f} s")

    # Annotation
    lines += ["", "Unannotated drivers (timed, dangling, constant, partly annotated)"]
    for result in results:
        figures = result.get("figures")
        if figures:
            lines.append(
                f"{result['mode']:<6} {result['corner']:<6} {figures['unannotated_timed']:>6.0f} "
                f"{figures['unannotated_dangling']:>8.0f} {figures['unannotated_constant']:>8.0f} "
                f"{figures['partially_annotated']:>6.0f}")

    # Worst paths
    for kind in ("setup", "hold"):
        lines += ["", f"Worst {kind} paths"]
        for result in results:
            for path in result.get(f"{kind}_paths", [])[:5]:
                lines.append(
                    f"{result['mode']:<6} {result['corner']:<6} {path['slack']:>9.2f}  "
                    f"{path['group']:<12} {region(path):<20} {path['start'].split()[0]} -> {path['end'].split()[0]}")

    # Level-by-level figures
    # Setup is taken at the slow corner and hold at the worse corner, both in
    # the functional mode, as the layout flow reports them.
    functional = [result for result in results if result["mode"] == "func" and result.get("figures")]
    if arguments.level_summary and functional:
        def worst(key, corners):
            values = [result["figures"][key] for result in functional if result["corner"] in corners]
            return min(values) if values else float("nan")
        flat_rows = {
            "tau_slice": ("flat, inside the slices", "slice_setup_worst_ps", "slice_hold_worst_ps"),
            "tau_top": ("flat, whole design", "setup_worst_ps", "hold_worst_ps"),
        }
        lines += ["", "Level-by-level figures against the flat functional mode",
                  f"{'source':<26} {'setup ps':>9} {'hold ps':>9}"]
        for text in arguments.level_summary:
            level, path, figures = read_level_summary(text)
            lines.append(f"{level + ' level':<26} {figures.get('setup_ps', float('nan')):>9.1f} "
                         f"{figures.get('hold_ps', float('nan')):>9.1f}  {path}")
            if level in flat_rows:
                label, setup_key, hold_key = flat_rows[level]
                lines.append(f"{label:<26} {worst(setup_key, ('slow',)):>9.1f} "
                             f"{worst(hold_key, ('slow', 'fast')):>9.1f}")

    text = "\n".join(lines) + "\n"
    (arguments.out / "summary.txt").write_text(text)
    return text


# ============================================================================
# Main
# ============================================================================
def default_timer():
    """The place-and-route executable, as the environment or the tool include names it."""
    if os.environ.get("OPENROAD_EXE"):
        return os.environ["OPENROAD_EXE"]
    include = ROOT / "tools" / "pnr.mk"
    if include.is_file():
        match = re.search(r"^OPENROAD_EXE\s*\??=\s*(\S+)", include.read_text(), re.MULTILINE)
        if match:
            return match.group(1)
    return None


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat timing of tau_top in every mode and corner")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--timer", default=default_timer(),
                        help="executable with OpenROAD's commands (default: $OPENROAD_EXE or the tools include)")
    parser.add_argument("--slice-netlist", type=pathlib.Path)
    parser.add_argument("--top-netlist", type=pathlib.Path)
    parser.add_argument("--slice-spef", type=pathlib.Path)
    parser.add_argument("--top-spef", type=pathlib.Path)
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF, marked as such in the summary")
    parser.add_argument("--slice-db", type=pathlib.Path, help="layout database of the slice")
    parser.add_argument("--top-db", type=pathlib.Path, help="layout database of the top")
    parser.add_argument("--parasitics", choices=("extract", "placement", "none"), default="extract",
                        help="parasitics written beside the netlists from the databases")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--constraints", type=pathlib.Path, default=ROOT / "constraints" / "tau_top")
    parser.add_argument("--slice-margins", type=pathlib.Path,
                        default=ROOT / "constraints" / "tau_slice" / "margins.sdc")
    parser.add_argument("--level-summary", action="append", default=[],
                        help="LEVEL=FILE of 'name value' lines with setup_ps and hold_ps")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--require-met", action="store_true",
                        help="fail when any setup or hold slack is negative")
    parser.add_argument("--pending-key",
                        help="key of signoff/pending under which missed timing is listed; a miss "
                             "without it fails, and so does the key with nothing missed")
    parser.add_argument("--pending", type=pathlib.Path, default=ROOT / "signoff" / "pending")
    return parser.parse_args()


def check_inputs(arguments):
    if not arguments.timer:
        raise FlatError("no timer: give --timer or set OPENROAD_EXE")
    from_db = arguments.slice_db or arguments.top_db
    if from_db and not (arguments.slice_db and arguments.top_db):
        raise FlatError("--slice-db and --top-db go together")
    if from_db:
        if arguments.parasitics == "none" and not arguments.no_parasitics:
            raise FlatError("--parasitics none needs --no-parasitics")
        write_views(arguments, arguments.out / "views")
    elif arguments.parasitics == "placement":
        raise FlatError("--parasitics placement needs --slice-db and --top-db")
    else:
        arguments.parasitics = "spef"
    for name in ("slice_netlist", "top_netlist"):
        path = getattr(arguments, name)
        if path is None or not path.is_file():
            raise FlatError(f"missing {name.replace('_', ' ')}: {path}")
    spefs = [getattr(arguments, name) for name in ("slice_spef", "top_spef")]
    if arguments.no_parasitics:
        if any(spefs):
            raise FlatError("--no-parasitics with a SPEF given")
    elif not all(spefs):
        raise FlatError("a SPEF is needed for each level, or --no-parasitics")
    for path in filter(None, spefs):
        if not path.is_file():
            raise FlatError(f"missing SPEF {path}")
    for mode in arguments.modes:
        if not (arguments.constraints / f"{mode}.sdc").is_file():
            raise FlatError(f"missing constraints {arguments.constraints / f'{mode}.sdc'}")
    if not arguments.slice_margins.is_file():
        raise FlatError(f"missing {arguments.slice_margins}")
    for text in arguments.level_summary:
        try:
            level, path, figures = read_level_summary(text)
        except OSError as error:
            raise FlatError(f"level summary {text}: {error}") from None
        if "setup_ps" not in figures or "hold_ps" not in figures:
            raise FlatError(f"level summary {path} has no setup_ps or hold_ps")


def pending_keys(path):
    """First words of the pending list's rows."""
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    arguments = parse_arguments()
    arguments.out = arguments.out.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "summary.txt").unlink(missing_ok=True)
    try:
        check_inputs(arguments)
        liberty = {corner: corner_liberty(corner) for corner in arguments.corners}
    except FlatError as error:
        print(f"FAIL {error}")
        return 1

    start = time.monotonic()
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(run_session, arguments, mode, corner, liberty[corner])
                   for mode, corner in sessions]
        results = [future.result() for future in futures]
    print(write_summary(arguments, results, time.monotonic() - start), end="")

    faults = sum(len(result["faults"]) for result in results)
    misses = sum(1 for result in results if result.get("figures") and
                 min(result["figures"]["setup_worst_ps"], result["figures"]["hold_worst_ps"]) < 0)
    if faults:
        print(f"FAIL {faults} fault(s) in {len(results)} sessions")
        return 1
    if misses and arguments.require_met:
        print(f"FAIL timing missed in {misses} of {len(results)} sessions")
        return 1
    if arguments.pending_key:
        try:
            listed = pending_keys(arguments.pending)
        except OSError as error:
            print(f"FAIL pending list {arguments.pending}: {error}")
            return 1
        if misses and arguments.pending_key not in listed:
            print(f"FAIL timing missed in {misses} of {len(results)} sessions, "
                  f"and {arguments.pending} has no row {arguments.pending_key}")
            return 1
        if not misses and arguments.pending_key in listed:
            print(f"FAIL timing met in every session, but {arguments.pending} still lists "
                  f"{arguments.pending_key}: remove the row")
            return 1
        if misses:
            print(f"MISS timing in {misses} of {len(results)} sessions, given as figures above "
                  f"and listed under {arguments.pending_key}")
            return 0
    if misses:
        print(f"MISS timing in {misses} of {len(results)} sessions, given as figures above")
    else:
        print(f"PASS timing met in {len(results)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
