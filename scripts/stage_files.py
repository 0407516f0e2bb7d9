"""Netlists and parasitics of a level at a stage, for the checks that read whole levels."""

import filecmp
import os
import shlex
import subprocess

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("SS", "FF")
BEFORE_TREE = {"floorplan", "tapcell", "pdn", "scan_swap", "global_place", "scan_stitch", "detail_place"}


class CannotRun(Exception):
    pass


def run(command, log_path, environment, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout, cwd=REPO)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{' '.join(command)} did not end in {timeout} s, see {log_path}")
        except OSError as error:
            raise CannotRun(f"cannot start {command[0]}: {error}")
    if result.returncode != 0:
        tail = " | ".join(open(log_path).read().strip().splitlines()[-3:])
        raise CannotRun(f"{' '.join(command)} exited {result.returncode}: {tail}")


def same_layout(signoff, folder):
    """Whether the sign-off run in folder signoff read the layout of a level's build folder: the
    DEF that the run wrote of its layout equals the folder's final.def byte for byte."""
    run_def = os.path.join(signoff, "layout", "final.def")
    level_def = os.path.join(folder, "final.def")
    return os.path.isfile(run_def) and os.path.isfile(level_def) and filecmp.cmp(run_def, level_def, shallow=False)


def extracted_spefs(build, level, database, signoff):
    """The sign-off run's SPEF of each corner if that run read this layout, else the finish
    stage's, if as new as the database.

    signoff is the sign-off run's folder (build/signoff/LEVEL-STEPPING)."""
    parasitics = os.path.join(signoff, "parasitics")
    spefs = {corner: os.path.join(parasitics, f"{corner}.spef") for corner in CORNERS}
    if all(os.path.exists(path) for path in spefs.values()) and same_layout(signoff, os.path.dirname(database)):
        return spefs, f"extracted by the sign-off run ({parasitics}), whose layout equals this one"
    spef = os.path.join(build, level, "final.spef")
    if os.path.exists(spef) and os.path.getmtime(spef) >= os.path.getmtime(database):
        return {corner: spef for corner in CORNERS}, f"extracted by the finish stage ({spef})"
    raise CannotRun(f"no extracted SPEF of {level} as new as {database}")


def stage_views(level, stage, build, work, layout, timeout, parasitics=True, signoff=None):
    """Returns the netlist, {corner: SPEF} and where the parasitics come from.

    signoff is the folder of the level's sign-off run, by default stepping A's
    under the build folder. The final stage has its own netlist. Earlier stages are written from their
    database, with parasitics estimated from placement."""
    if stage == "final":
        netlist = os.path.join(build, level, "final.v")
        database = os.path.join(build, level, "final.odb")
        for path in (netlist, database):
            if not os.path.exists(path):
                raise CannotRun(f"{path} does not exist")
        if not parasitics:
            return netlist, {}, None
        if signoff is None:
            signoff = os.path.join(build, "signoff", f"{level}-a")
        spefs, origin = extracted_spefs(build, level, database, signoff)
        return netlist, spefs, origin

    database = os.path.join(build, level, f"{stage}.odb")
    if not os.path.exists(database):
        raise CannotRun(f"{database} does not exist")
    out = os.path.join(work, "views", level)
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, f"{stage}.v")
    spef = os.path.join(out, f"{stage}.estimated.spef")
    for path in (netlist, spef):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, EXPORT_LEVEL=level, EXPORT_STAGE=stage, EXPORT_OUT=os.path.abspath(out))
    run(shlex.split(layout) + ["scripts/export_stage.tcl"], os.path.join(out, f"{stage}.log"), environment, timeout)
    if not os.path.exists(netlist) or not os.path.exists(spef):
        raise CannotRun(f"the export of {level} {stage} wrote no netlist or SPEF in {out}")
    return netlist, {corner: spef for corner in CORNERS}, f"estimated from placement ({spef})"
