import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

DECLARATION = re.compile(r"^(\s*module\s+)(\w+)\b", re.MULTILINE)


def fail(message):
    sys.exit(f"LOCKSTEP FAIL prepare: {message}")


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True)
    except OSError as error:
        fail(f"git cannot run ({error})")


def git_text(commit, path):
    result = git("show", f"{commit}:{path}")
    if result.returncode != 0:
        fail(f"git show {commit}:{path} failed: {result.stderr.strip()}")
    return result.stdout


def read_sources(commit, design):
    if commit:
        check = git("cat-file", "-e", f"{commit}^{{commit}}")
        if check.returncode != 0:
            fail(f"commit {commit} is not in this repository: {check.stderr.strip()}")
        listing = git_text(commit, design)
    else:
        if not Path(design).is_file():
            fail(f"{design} is missing")
        listing = Path(design).read_text()
    try:
        files = json.loads(listing)["files"]
    except (ValueError, KeyError) as error:
        fail(f"no file list in {design} ({error})")
    if not files:
        fail(f"the file list of {design} is empty")

    sources = {}
    for path in files:
        if commit:
            text = git_text(commit, path)
        else:
            if not Path(path).is_file():
                fail(f"{path} is missing")
            text = Path(path).read_text()
        if not text.strip():
            fail(f"{path} is empty")
        sources[path] = text
    return sources


def instantiation(names):
    # A module name that starts a statement and is followed by a parameter list or an instance name and its
    # port list. Signals that share a module's name never take that form.
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    return re.compile(rf"^(\s*)({alternatives})(?=\s*#|\s+\w+\s*\()", re.MULTILINE)


def rename(sources, prefix):
    declared = {}
    for path, text in sources.items():
        names = DECLARATION.findall(text)
        if not names:
            fail(f"{path} declares no module")
        for _, name in names:
            if name in declared:
                fail(f"module {name} is declared in {declared[name]} and in {path}")
            declared[name] = path

    pattern = instantiation(declared)
    renamed = {}
    used = {name: 0 for name in declared}
    for path, text in sources.items():
        text = DECLARATION.sub(lambda match: match.group(1) + prefix + match.group(2), text)

        def instance(match):
            used[match.group(2)] += 1
            return match.group(1) + prefix + match.group(2)

        renamed[path] = pattern.sub(instance, text)

    # CHECKS ON THE RESULT
    for path, text in renamed.items():
        wanted = sorted(prefix + name for name, origin in declared.items() if origin == path)
        found = sorted(name for _, name in DECLARATION.findall(text))
        if found != wanted:
            fail(f"{path} declares {found} after renaming, expected {wanted}")
        left = pattern.findall(text)
        if left:
            fail(f"{path} still instantiates {sorted({name for _, name in left})} without the prefix")
    top_names = [name for name, count in used.items() if count == 0]
    if len(top_names) != 1:
        fail(f"expected exactly one module that nothing instantiates (the top), found {sorted(top_names)}")
    return renamed, declared, used, top_names[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--commit", default="")
    parser.add_argument("--top", default="pattie_ndc")
    parser.add_argument("out")
    args = parser.parse_args()

    sources = read_sources(args.commit, args.design)
    renamed, declared, used, top = rename(sources, args.prefix)
    if top != args.top:
        fail(f"the top of the file list is {top}, not {args.top}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.sv"):
        stale.unlink()
    listing = []
    for path, text in renamed.items():
        target = out / Path(path).name
        if target.exists():
            fail(f"two files of the list are named {target.name}")
        target.write_text(text)
        listing.append(str(target))
    (out / "files.f").write_text("\n".join(listing) + "\n")

    origin = args.commit or "working tree"
    instances = sum(used.values())
    print(f"LOCKSTEP prepared {args.prefix}{top} from {origin}: {len(renamed)} files, {len(declared)} modules, "
          f"{instances} instantiations renamed")


if __name__ == "__main__":
    main()
