# ============================================================================
# signoff_files.py : files that a sign-off session read
# ============================================================================

import re
from pathlib import Path


class CannotRun(Exception):
    pass


def one_file(folder, pattern):
    found = sorted(folder.glob(pattern))
    if len(found) != 1:
        raise CannotRun(f"expected one {folder}/{pattern}, found {len(found)}")
    return found[0]


def session_script(top, mode, corner):
    return one_file(top / "timing" / mode, f"{corner}_*/sta.tcl")


# A file list that the session script sets, such as ::so::libs or ::so::sdc
def session_files(script, name):
    found = re.search(rf"^set ::so::{name} \[list (.*)\]$", script.read_text(), re.M)
    if found is None:
        raise CannotRun(f"{script}: no list ::so::{name}")
    files = re.findall(r'"([^"]+)"', found.group(1))
    missing = [file for file in files if not Path(file).is_file()]
    if not files or missing:
        raise CannotRun(f"{script}: files of ::so::{name} missing: {' '.join(missing) or 'the whole list'}")
    return files


# Every Liberty file of the mode and corner, the partition's view included
def signoff_libraries(top, mode, corner):
    return session_files(session_script(top, mode, corner), "libs")
