#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

STAGES = ("synth", "floorplan", "place", "cts", "route")
EMPTY_SHA256 = hashlib.sha256(b"").hexdigest()


def say(message):
    print(f"handoff_manifest: {message}", flush=True)


def fail(message):
    say(message)
    print("HANDOFF MANIFEST FAIL", flush=True)
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Blobs:
    """sha256 of file contents at a commit, read through one git cat-file process"""

    def __init__(self):
        self.process = subprocess.Popen(["git", "cat-file", "--batch"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE)
        self.hashes = {}
        self.trees = {}

    def tree(self, commit):
        if commit not in self.trees:
            entries = {}
            for line in git("ls-tree", "-r", commit).splitlines():
                info, path = line.split("\t", 1)
                entries[path] = info.split()[2]
            self.trees[commit] = entries
        return self.trees[commit]

    def content_hash(self, blob):
        if blob not in self.hashes:
            self.process.stdin.write(f"{blob}\n".encode())
            self.process.stdin.flush()
            header = self.process.stdout.readline().split()
            size = int(header[2])
            data = self.process.stdout.read(size)
            self.process.stdout.read(1)
            self.hashes[blob] = hashlib.sha256(data).hexdigest()
        return self.hashes[blob]

    def stage_hash(self, commit, files):
        """The stage stamp of signoff.mk: sha256sum of the files and /dev/null, hashed again

        Most lists are wildcards, so a file that the commit does not have is
        left out, as the wildcard would have left it out then.
        """
        tree = self.tree(commit)
        lines = []
        for name in files:
            if name in tree:
                lines.append(f"{self.content_hash(tree[name])}  {name}\n")
        lines.append(f"{EMPTY_SHA256}  /dev/null\n")
        return hashlib.sha256("".join(lines).encode()).hexdigest()


def stage_lists(commit, cache):
    """The stage input lists of every level as that commit's makefiles give them"""
    if commit not in cache:
        lists = {}
        with tempfile.TemporaryDirectory() as tree:
            archive = subprocess.run(f"git archive {commit} | tar -x -C {tree}", shell=True,
                                     capture_output=True, text=True)
            if archive.returncode == 0:
                rule = ("handoff-stage-lists: ; @$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(STAMP_STAGES),"
                        "echo '$(level) $(stage) $(call stamp_files_$(stage),$(level))';))")
                result = subprocess.run(["make", "-s", "--no-print-directory", "-C", tree, "--eval", rule,
                                         "handoff-stage-lists"], capture_output=True, text=True)
                for line in result.stdout.splitlines():
                    words = line.split()
                    if len(words) >= 2:
                        lists[(words[0], words[1])] = words[2:]
        cache[commit] = lists
    return cache[commit]


def build_commit(blobs, level, layout, stamp_dir, commits, cache):
    """The newest commit, no later than the layout, whose flow inputs give the level's stage stamps

    The stage lists of this checkout are tried on every commit first. When
    none matches, each commit's own makefiles give the lists, since the
    lists themselves change over time.
    """
    stamps = {}
    for stage in STAGES:
        path = Path(stamp_dir) / f"{stage}.sha256"
        if not path.is_file():
            return None, f"no stage stamp {path}"
        stamps[stage] = path.read_text().strip()
    built = Path(layout).stat().st_mtime
    rewritten = [stage for stage in STAGES if (Path(stamp_dir) / f"{stage}.sha256").stat().st_mtime > built]
    if rewritten:
        return None, f"the stage stamps of {', '.join(rewritten)} were written after the layout"
    files = {stage: os.environ.get(f"HANDOFF_STAMP_{level}_{stage}", "").split() for stage in STAGES}
    if not all(files.values()):
        return None, "stage input lists not given"
    candidates = [commit for commit, when in commits if when <= built]
    for commit in candidates:
        if all(blobs.stage_hash(commit, files[stage]) == stamps[stage] for stage in STAGES):
            return commit, "flow inputs of every stage equal that commit's"
    for commit in candidates:
        lists = stage_lists(commit, cache)
        if all((level, stage) in lists for stage in STAGES) and \
                all(blobs.stage_hash(commit, lists[(level, stage)]) == stamps[stage] for stage in STAGES):
            return commit, "flow inputs of every stage, as that commit lists them, equal that commit's"
    return None, "no commit has the flow inputs that the stage stamps record"


def header_commit(path):
    """A generated file names its commit in one of its first lines"""
    with open(path, errors="replace") as handle:
        for _, line in zip(range(8), handle):
            match = re.match(r"^#?\s*commit ([0-9a-f]{40})( with local changes)?", line)
            if match:
                return match.group(1) + ("+" if match.group(2) else "")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=LAYOUT=STAMPS",
                        help="a level, the final database its views come from, and its stage stamp folder")
    args = parser.parse_args()

    root = Path(args.handoff)
    if not root.is_dir():
        fail(f"no hand-off folder {root}")
    head = git("rev-parse", "HEAD").strip()
    local = bool(git("status", "--porcelain", "--untracked-files=no").strip())
    commits = [(line.split()[0], int(line.split()[1])) for line in git("log", "--format=%H %ct").splitlines()]
    blobs = Blobs()
    cache = {}

    # Date every level's layout
    levels = {}
    for entry in args.level:
        name, layout, stamps = entry.split("=")
        commit, reason = build_commit(blobs, name, layout, stamps, commits, cache)
        levels[name] = (layout, commit, reason)
        say(f"{name}: layout {layout} built at {commit or 'an unknown commit'} ({reason})")

    rows = []
    problems = 0
    for path in sorted(root.rglob("*")):
        if not path.is_file() or path.name == "manifest.txt":
            continue
        relative = path.relative_to(root)
        size = path.stat().st_size
        if size == 0:
            say(f"{relative} is empty")
            problems += 1
        commit = header_commit(path) if path.suffix in (".sdc", ".log", ".txt") else None
        if commit is None:
            level = relative.parts[0]
            commit = levels.get(level, (None, None, None))[1] or "unknown"
        rows.append((str(relative), size, sha256(path), commit))

    with open(root / "manifest.txt", "w") as out:
        out.write("# Hand-off manifest of sbr_router, written by scripts/handoff_manifest.py\n")
        out.write(f"# written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC at commit {head}"
                  f"{' with local changes' if local else ''}\n")
        out.write("# A view's commit is that of the layout it comes from: the newest commit, no later than the\n")
        out.write("# layout, whose flow inputs hash to the level's stage stamps. A generated file names its own.\n")
        out.write("# A commit marked + had local changes when the file was written.\n")
        for name, (layout, commit, reason) in sorted(levels.items()):
            out.write(f"# {name}: {layout}, {commit or 'unknown'} ({reason})\n")
        out.write(f"{'file':<40} {'bytes':>12}  {'sha256':<64}  commit\n")
        for relative, size, digest, commit in rows:
            out.write(f"{relative:<40} {size:>12}  {digest}  {commit}\n")
    say(f"{len(rows)} files in {root / 'manifest.txt'}")
    if problems:
        fail(f"{problems} empty files")
    print("HANDOFF MANIFEST PASS", flush=True)


if __name__ == "__main__":
    main()
