#!/usr/bin/env python3
import argparse
import bisect
import re
import subprocess
import sys
from pathlib import Path

# A commit is a word of 7 to 12 lowercase hex digits (git's abbreviations) or of exactly 40, with at least one decimal digit, outside literal blocks. The lengths keep the 32-digit MD5 and 64-digit SHA-256 sums out, the bounds keep out 0x values and net names, and literal blocks hold tool output, not references.
COMMIT = re.compile(r"(?<![0-9A-Za-z_./:-])([0-9a-f]{40}|[0-9a-f]{7,12})(?![0-9A-Za-z_/-]|\.[0-9A-Za-z])")
QUOTED = r"`{1,2}([^`\s]+)`{1,2}"
NAME_AFTER = re.compile(r"\b(tag|branch)\s+" + QUOTED)
NAMES_AFTER = re.compile(r"\b(tags|branches)\s+((?:" + QUOTED.replace("(", "(?:", 1) + r"(?:\s*,\s*|\s+and\s+|\s+or\s+)?)+)")
NAME_BEFORE = re.compile(QUOTED + r"\s+(tag|branch)\b")
NOT_KEPT = re.compile(r"\bnot kept\b", re.IGNORECASE)
LITERAL_DIRECTIVES = ("code-block", "code", "sourcecode", "parsed-literal")


def prose_lines(path):
    """Line number and text of every line outside literal blocks and fenced code."""
    lines = path.read_text().splitlines()
    kept = []
    literal_indent = None
    fenced = False
    for number, line in enumerate(lines, 1):
        indent = len(line) - len(line.lstrip())
        if path.suffix == ".md" and line.lstrip().startswith("```"):
            fenced = not fenced
            continue
        if fenced:
            continue
        if literal_indent is not None:
            if not line.strip() or indent > literal_indent:
                continue
            literal_indent = None
        kept.append((number, line))
        if path.suffix != ".rst":
            continue
        stripped = line.strip()
        directive = re.match(r"\.\.\s+([\w-]+)::", stripped)
        if directive and directive.group(1) in LITERAL_DIRECTIVES or not directive and stripped.endswith("::"):
            literal_indent = indent
    return kept


def references(path):
    kept = prose_lines(path)
    found = []
    for number, line in kept:
        for match in COMMIT.finditer(line):
            if re.search(r"[0-9]", match.group(1)):
                found.append((number, "commit", match.group(1), line))

    # names can follow their keyword on the next line
    offsets = []
    text = ""
    for number, line in kept:
        offsets.append(len(text))
        text += line + "\n"

    def line_at(offset):
        return kept[bisect.bisect_right(offsets, offset) - 1]

    for match in NAME_AFTER.finditer(text):
        number, line = line_at(match.start(2))
        found.append((number, match.group(1), match.group(2), line))
    for match in NAMES_AFTER.finditer(text):
        kind = "tag" if match.group(1) == "tags" else "branch"
        for name in re.finditer(QUOTED, match.group(2)):
            number, line = line_at(match.start(2) + name.start(1))
            found.append((number, kind, name.group(1), line))
    for match in NAME_BEFORE.finditer(text):
        number, line = line_at(match.start(1))
        found.append((number, match.group(2), match.group(1), line))
    return sorted(found)


def git(repo, *words):
    return subprocess.run(["git", "-C", str(repo), *words], capture_output=True, text=True)


def resolves(repo, kind, name, reachable):
    if kind == "commit":
        if git(repo, "cat-file", "-e", f"{name}^{{commit}}").returncode != 0:
            return "no such commit"
        full = git(repo, "rev-parse", "--verify", "-q", f"{name}^{{commit}}").stdout.strip()
        return None if full in reachable else "not on a branch or tag of the repository"
    ref = f"refs/tags/{name}" if kind == "tag" else f"refs/heads/{name}"
    return None if git(repo, "rev-parse", "--verify", "-q", ref).returncode == 0 else f"no {ref}"


def record_files(root, extra):
    files = []
    problems = []
    readme = root / "README.md"
    if readme.is_file():
        files.append(readme)
    else:
        problems.append(f"{readme}: missing")
    for pattern in ("runs/*.rst", "doc/*.rst"):
        matched = sorted(root.glob(pattern))
        if not matched:
            problems.append(f"{root / pattern}: no file")
        files += matched
    for path in extra:
        if path.is_dir():
            matched = sorted(p for p in path.rglob("*") if p.suffix in (".rst", ".md") and p.is_file())
            if not matched:
                problems.append(f"{path}: no .rst or .md file")
            files += matched
        elif path.is_file():
            files.append(path)
        else:
            problems.append(f"{path}: missing")
    return files, problems


def main():
    parser = argparse.ArgumentParser(description="Every commit, tag and branch named in the records must resolve in the repository.")
    parser.add_argument("-C", "--repo", type=Path, default=Path("."), help="git repository to resolve in")
    parser.add_argument("--root", type=Path, help="folder holding README.md, runs/ and doc/ (default: the repository)")
    parser.add_argument("--list", action="store_true", help="print every reference found")
    parser.add_argument("paths", nargs="*", type=Path, help="extra files, or folders read for .rst and .md files")
    args = parser.parse_args()

    if git(args.repo, "rev-parse", "--git-dir").returncode != 0:
        print(f"REFS FAIL: {args.repo} is not a git repository")
        return 1
    reachable = set(git(args.repo, "rev-list", "--branches", "--tags").stdout.split())

    root = args.root or args.repo
    files, problems = record_files(root, args.paths)
    for problem in problems:
        print(problem)

    checked = 0
    not_kept = 0
    failures = 0
    for path in files:
        shown = path.relative_to(root) if path.is_relative_to(root) else path
        try:
            found = references(path)
        except (OSError, UnicodeDecodeError) as error:
            problems.append(f"{shown}: unreadable ({error})")
            print(problems[-1])
            continue
        for number, kind, name, line in found:
            checked += 1
            reason = resolves(args.repo, kind, name, reachable)
            if reason is None:
                status = "ok"
            elif NOT_KEPT.search(line):
                not_kept += 1
                status = f"not kept, {reason}"
            else:
                failures += 1
                print(f"{shown}:{number}: {kind} {name}: {reason}")
                continue
            if args.list:
                print(f"{shown}:{number}: {kind} {name}: {status}")

    summary = f"{checked} references in {len(files)} files, {not_kept} marked not kept"
    if problems or failures or not files or checked == 0:
        print(f"REFS FAIL: {failures} unresolved, {len(problems)} files missing or unreadable, {summary}")
        return 1
    print(f"REFS PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
