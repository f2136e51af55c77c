"""Collects the hand-off files into one folder and writes their manifest."""
import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(repo, *arguments, text=True):
    # Without optional locks, git status leaves the index alone while others work in the checkout.
    command = ["git", "--no-optional-locks", "-C", repo, *arguments]
    return subprocess.run(command, check=True, capture_output=True, text=text).stdout


def read_report(path, config, faults):
    if not os.path.isfile(path):
        faults.append(f"no sign-off report at {path}: run make signoff")
        return None
    try:
        with open(path) as data:
            report = json.load(data)
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        faults.append(f"the sign-off report {path} cannot be read: {error}")
        return None
    verdict = report.get("verdict") if isinstance(report, dict) else None
    if verdict not in VERDICTS:
        faults.append(f"the sign-off report {path} has no verdict (found {verdict!r})")
        return None
    name = report.get("name")
    if not isinstance(name, str) or not name:
        faults.append(f"the sign-off report {path} names no configuration (found {name!r})")
        return None
    if name != config:
        faults.append(f"the sign-off report {path} is the verdict of {name} instead of {config}")
        return None
    return report


def read_commit(repo, faults):
    try:
        commit = git(repo, "rev-parse", "HEAD").strip()
        changes = git(repo, "status", "--porcelain").splitlines()
        tracked = set(git(repo, "ls-tree", "-r", "--name-only", "HEAD").splitlines())
    except (OSError, subprocess.CalledProcessError) as error:
        faults.append(f"the commit of {repo} cannot be read: {error}")
        return None
    return commit, changes, tracked


def read_signoff_files(arguments, report, sums, faults):
    """Pairs each hand-off file that the sign-off run read or wrote with that run's file."""
    folder = os.path.dirname(os.path.realpath(arguments.report))
    inputs = report.get("inputs") if report and isinstance(report.get("inputs"), dict) else None
    origins = {}
    layout = []
    for argument, written in [(one, False) for one in arguments.signoff_input] + \
                              [(one, True) for one in arguments.signoff_output]:
        path, _, name = argument.partition("=")
        if name and name not in sums:
            faults.append(f"no hand-off file is named {name}")
            continue
        if written and not name:
            faults.append(f"--signoff-output {argument} names no hand-off file")
            continue
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"the sign-off run left no {path}" if written else f"missing or empty file {path}")
            continue
        digest = sha256(path)
        if written:
            if os.path.commonpath([folder, os.path.realpath(path)]) != folder:
                faults.append(f"{path} is not in the sign-off folder {folder}")
                continue
            origin = f"written by the sign-off run as {os.path.relpath(os.path.realpath(path), folder)}"
        else:
            if report is None:
                continue
            if inputs is None:
                faults.append(f"the sign-off report {arguments.report} has no inputs section")
                continue
            keys = [key for key in inputs
                    if os.path.realpath(os.path.join(arguments.repo, key)) == os.path.realpath(path)]
            if not keys:
                faults.append(f"the sign-off report {arguments.report} lists no sum of {path}")
                continue
            if inputs[keys[0]] != digest:
                faults.append(f"{path} differs from {keys[0]} as the sign-off run read it")
                continue
            origin = f"read by the sign-off run as {keys[0]}"
        if not name:
            layout.append((path, digest, origin))
        elif sums[name] is not None and sums[name] != digest:
            faults.append(f"{name} differs from {path} of the sign-off run")
        else:
            origins[name] = origin
    return origins, layout


def find_source_commit(repo, sums, depth=200):
    """The latest commit that holds every source as the sign-off run read it."""
    blob_sums = {}
    for commit in git(repo, "rev-list", f"--max-count={depth}", "HEAD").split():
        blobs = {}
        for line in git(repo, "ls-tree", "-r", commit, "--", *sums).splitlines():
            info, path = line.split("\t", 1)
            blobs[path] = info.split()[2]
        if set(blobs) != set(sums):
            continue
        for blob in blobs.values():
            if blob not in blob_sums:
                blob_sums[blob] = hashlib.sha256(git(repo, "cat-file", "blob", blob, text=False)).hexdigest()
        if all(blob_sums[blobs[path]] == digest for path, digest in sums.items()):
            return git(repo, "rev-parse", "--short", commit).strip()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--config", required=True, help="sign-off configuration whose verdict the hand-off carries")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--manifest", default="manifest.txt")
    parser.add_argument("--design", default="mstb")
    parser.add_argument("--repo", default=".")
    parser.add_argument("--signoff-input", action="append", default=[], metavar="PATH[=NAME]",
                        help="a file that the sign-off report lists among its inputs, and the hand-off file that is it")
    parser.add_argument("--signoff-output", action="append", default=[], metavar="PATH=NAME",
                        help="a file of the sign-off folder, and the hand-off file that is it")
    parser.add_argument("files", nargs="+", help="FILE, or FILE=NAME to rename it in the folder")
    arguments = parser.parse_args()

    # every fault is found before anything is copied
    faults = []
    files = []
    sums = {}
    for argument in arguments.files:
        source, _, name = argument.partition("=")
        name = name or os.path.basename(source)
        sums[name] = None
        if not os.path.isfile(source):
            faults.append(f"missing file {source}")
        elif os.path.getsize(source) == 0:
            faults.append(f"empty file {source}")
        else:
            sums[name] = sha256(source)
        if name in [known for _, known in files] or name == arguments.manifest:
            faults.append(f"two files would be named {name}")
        files.append((source, name))
    if os.path.exists(arguments.out):
        faults.append(f"the hand-off folder {arguments.out} exists already")
    report = read_report(arguments.report, arguments.config, faults)
    origins, layout = read_signoff_files(arguments, report, sums, faults)
    commit = read_commit(arguments.repo, faults)
    if faults:
        for fault in faults:
            print(f"handoff: {fault}", file=sys.stderr)
        sys.exit(1)

    # The files are copied into a folder beside the hand-off folder, which
    # takes its name only once every copy has the sum that was checked.
    partial = arguments.out.rstrip("/") + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)
    rows = []
    for source, name in files:
        target = os.path.join(partial, name)
        shutil.copyfile(source, target)
        digest = sha256(target)
        if digest != sums[name]:
            shutil.rmtree(partial)
            print(f"handoff: {source} changed while it was copied", file=sys.stderr)
            sys.exit(1)
        rows.append((name, os.path.getsize(target), digest))

    # The sign-off run lists the sum of every file it read. Sources are
    # compared with this commit.
    head, changes, tracked = commit
    inputs = report.get("inputs") if isinstance(report.get("inputs"), dict) else {}
    sources = sorted(path for path in inputs if path in tracked)
    changed_sources = [path for path in sources
                       if hashlib.sha256(git(arguments.repo, "cat-file", "blob", f"HEAD:{path}", text=False)).hexdigest()
                       != inputs[path]]
    source_commit = None
    if changed_sources:
        source_commit = find_source_commit(arguments.repo, {path: inputs[path] for path in sources})

    lines = [f"{arguments.design} hand-off",
             f"written by scripts/handoff_manifest.py at "
             f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
             "",
             f"commit           {head}"]
    if changes:
        lines.append(f"working tree     dirty, {len(changes)} paths changed or untracked:")
        lines += [f"                   {change}" for change in changes]
    else:
        lines.append("working tree     clean")
    not_run = report.get("not_run") or []
    lines.append(f"configuration    {report['name']}")
    lines.append(f"sign-off         SIGNOFF {report['verdict']} (signoff "
                 f"{report.get('version', '?')}{', not run: ' + ', '.join(not_run) if not_run else ''})")
    lines.append(f"sign-off report  {arguments.report}")
    if not inputs:
        lines.append("sign-off inputs  the report lists none")
    elif changed_sources:
        lines.append(f"sign-off inputs  {len(changed_sources)} of {len(sources)} sources differ from this commit:")
        lines += [f"                   {path}" for path in changed_sources]
        if source_commit:
            lines.append(f"                 all {len(sources)} are as in commit {source_commit}, the latest that holds them")
        else:
            lines.append("                 and none of the last 200 commits holds them all")
    else:
        lines.append(f"sign-off inputs  {len(sources)} sources, each as in this commit")
    for path, digest, origin in layout:
        lines.append(f"layout           {path} {digest}")
        lines.append(f"                 {origin}")
    lines.append("")
    width = max(len(name) for name, _, _ in rows)
    lines.append(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  origin")
    lines += [f"{name:<{width}}  {size:>11}  {digest}  {origins.get(name, 'written by the flow')}"
              for name, size, digest in rows]

    with open(os.path.join(partial, arguments.manifest), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    os.rename(partial, arguments.out)
    print(f"handoff: {len(rows)} files and {arguments.manifest} in {arguments.out}, "
          f"SIGNOFF {report['verdict']} of {report['name']}")
    if changed_sources:
        print(f"handoff: note that the sign-off run read {len(changed_sources)} sources unlike this commit's, "
              f"see {arguments.manifest}")
    print(f"handoff: {len(origins)} of them, and {len(layout)} layout files, are the sign-off run's by their sums")


if __name__ == "__main__":
    main()
