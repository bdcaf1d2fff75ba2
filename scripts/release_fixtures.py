#!/usr/bin/env python3
"""Release 1.2's held bench and the vectors of its twelve runs, taken from the history as they were."""

import argparse
import json
import pathlib
import subprocess
import sys

COMMIT = "278b4bc"
ROOT = pathlib.Path(__file__).resolve().parent.parent
FOLDER = ROOT / "tests" / "fixtures" / "release-1.2"


class FixtureError(Exception):
    pass


def git_show(path):
    result = subprocess.run(["git", "show", f"{COMMIT}:{path}"], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise FixtureError(f"git show {COMMIT}:{path} failed: {result.stderr.decode().strip()}")
    return result.stdout


# The bench reads tests/cases/NAME.hex from the folder it runs in, so the vectors keep their
# names and the runs are the plusargs of the release's own design description.
def fixtures():
    design = json.loads(git_show("design.json"))
    taken = {pathlib.Path(design["bench"]["files"][0]).name: git_show(design["bench"]["files"][0])}
    runs = [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"] if plusarg.startswith("+test=")]
    if len(runs) != 12:
        raise FixtureError(f"design.json at {COMMIT} lists {len(runs)} runs, not 12")
    for run in runs:
        taken[f"{run}.hex"] = git_show(f"tests/cases/{run}.hex")
    return taken


def check(folder):
    fresh = fixtures()
    committed = {path.name: path.read_bytes() for path in folder.iterdir() if path.is_file()} if folder.is_dir() else {}
    shown = folder.relative_to(ROOT) if folder.is_relative_to(ROOT) else folder
    failed = 0
    for name in sorted(set(fresh) | set(committed)):
        if name not in committed:
            print(f"missing: {shown}/{name}")
        elif name not in fresh:
            print(f"not taken: {shown}/{name}")
        elif fresh[name] != committed[name]:
            print(f"differs: {shown}/{name}")
        else:
            continue
        failed += 1
    print(f"{len(fresh)} files taken from {COMMIT}, {failed} differ from {shown}")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the committed files with the history")
    parser.add_argument("--folder", type=pathlib.Path, default=FOLDER, help="the fixtures' folder")
    arguments = parser.parse_args()
    folder = arguments.folder.resolve()

    try:
        if arguments.check:
            return 0 if check(folder) else 1
        taken = fixtures()
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.iterdir():
            stale.unlink()
        for name, content in taken.items():
            (folder / name).write_bytes(content)
    except FixtureError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print(f"{len(taken)} files from {COMMIT} in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
