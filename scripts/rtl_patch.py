# ==========================================================================
# rtl_patch.py : one RTL file patched in a work folder
# ==========================================================================

import pathlib
import re
import shutil
import subprocess


# A patch names one RTL file. That file is copied into the work folder and
# patched there, so the checkout is never touched. fail reports the fault
# in the calling check's words and ends the run.
def patched_copy(patch, work, fail):
    targets = re.findall(r"^\+\+\+ (?:b/)?(\S+)", patch.read_text(), re.MULTILINE)
    if len(targets) != 1:
        fail(f"{patch} must change exactly one file, it names {len(targets)}")
    source = pathlib.Path(targets[0])
    if not source.is_file():
        fail(f"{patch} names {source}, which does not exist")
    if shutil.which("patch") is None:
        fail("patch is not installed")
    copy = work / "patched" / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, copy)
    with open(patch) as stream:
        result = subprocess.run(["patch", "--silent", str(copy)], stdin=stream)
    if result.returncode != 0:
        fail(f"{patch} does not apply to {source}")
    print(f"patched      {source} with {patch}")
    return str(source), str(copy.resolve())
