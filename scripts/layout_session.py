# Layout tool sessions for the report scripts

import os
import shlex
import subprocess
from pathlib import Path


class SessionError(Exception):
    pass


# Run a Tcl script in the layout tool with extra environment, keeping its log
def run_script(script, settings, log, timeout):
    command = shlex.split(os.environ.get("PNR", ""))
    if not command:
        raise SessionError("PNR is not set to the layout tool's command")
    env = dict(os.environ)
    env.update(settings)
    try:
        result = subprocess.run(command + [str(script)], env=env, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SessionError(f"{Path(script).name} gave no result within {timeout} s")
    Path(log).write_text(result.stdout)
    return result.stdout, result.returncode


# Name the commit of the scripts, marked when the checkout has changes
# The sign-off's record of figures, which a recorded run writes while it
# goes, is not counted as a change.
def checkout_commit():
    here = Path(__file__).resolve().parent
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=here, text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                                ":(exclude)runs/signoff.csv"], cwd=here, text=True,
                               stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + ("-dirty" if dirty else "")


def run_label(run, layout_commit):
    name = f"run {run}" if run else "an unnamed run"
    return name + (f" of commit {layout_commit}" if layout_commit else "")


# Add the options that every report run in the layout tool takes
def add_session_options(parser):
    parser.add_argument("--sdc", default="constraints/tabor_bfu_func.sdc", help="func mode constraints")
    parser.add_argument("--shift-sdc", default="constraints/tabor_bfu_shift.sdc", help="shift mode constraints")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--run", default="", help="name of the run that made the layout")
    parser.add_argument("--layout-commit", default="", help="commit that the layout was built from")
    parser.add_argument("--work", help="folder for the session logs (default: beside the report)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")


def session_folder(args):
    out = Path(args.out)
    return Path(args.work) if args.work else out.parent / (out.stem + "_sessions")
