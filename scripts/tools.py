"""Tool runs shared by the project's own checks."""

import glob
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class ToolError(Exception):
    pass


def run(command, log, timeout):
    """Runs a tool from the repository's root; a failure or a time-out raises."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise ToolError("%s timed out after %d s (log %s)" % (command[0], timeout, log))
        except OSError as error:
            raise ToolError("%s could not start: %s" % (command[0], error))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise ToolError("%s failed (log %s):\n%s" % (command[0], log, "\n".join(tail)))


def cell_models(work):
    """Verilog models of the kit's cells, written by Yosys from the Liberty.

    Yosys leaves out the clock gate, whose model is tests/models.
    """
    path = os.path.join(work, "cells.v")
    if os.path.exists(path):
        return path
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise ToolError("FLOW_HOME is not set")
    libs = []
    for vt in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob("%s/platforms/asap7/lib/NLDM/asap7sc7p5t_%s_%sVT_TT_nldm_2*.lib*" % (flow, group, vt)))
            if not found:
                raise ToolError("no %s %sVT Liberty under %s" % (group, vt, flow))
            libs.append(found[0])
    script = "".join("read_liberty -ignore_miss_func %s; " % lib for lib in libs)
    os.makedirs(work, exist_ok=True)
    # Checks that run side by side may write the models at once: each
    # writes its own file and renames it into place
    temporary = "%s.%d.tmp" % (path, os.getpid())
    run(["yosys", "-q", "-p", script + "write_verilog -noattr " + temporary], temporary + ".log", 300)
    os.replace(temporary, path)
    return path
