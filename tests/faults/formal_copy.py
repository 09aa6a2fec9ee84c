"""Copies of rtl/ and formal/ and a SymbiYosys proof run on them, for the fault checks of the proofs."""
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def copy_sources(copy):
    """rtl/ and formal/ copied into the folder copy, which is emptied first."""
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    shutil.copytree(ROOT / "formal", copy / "formal")


def prove(copy, name, sby_file):
    """The verdict of formal/SBY_FILE in the copy (PASS, FAIL, UNKNOWN, ...), or why there is none."""
    result = subprocess.run(["sby", "-f", "-d", str(copy / name), sby_file], cwd=copy / "formal",
                            capture_output=True, text=True)
    done = re.search(r"DONE \((\w+), rc=\d+\)", result.stdout)
    return done.group(1) if done else f"no verdict (exit {result.returncode})"
