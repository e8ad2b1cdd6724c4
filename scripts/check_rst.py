#!/usr/bin/env python3
# ============================================================================
# check_rst.py  Every reStructuredText document parses without a warning
# ============================================================================
import argparse
import io
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("paths", nargs="*", default=[str(Path(__file__).resolve().parent.parent)],
                    help="documents, or folders searched for *.rst (default: the repository)")
arguments = parser.parse_args()


def fail(message):
    print(f"check_rst: FAIL, {message}")
    sys.exit(1)


try:
    import docutils.core
    import docutils.utils
except ImportError:
    fail(f"docutils cannot be imported by {sys.executable}")

# Documents
# Build folders and hidden folders hold no document of the project, and the
# test cases under tests/cases are inputs, some broken on purpose.
documents = []
for path in map(Path, arguments.paths):
    if path.is_file():
        documents.append(path)
        continue
    if not path.is_dir():
        fail(f"no document or folder at {path}")
    for folder, names, files in os.walk(path):
        names[:] = sorted(name for name in names if not name.startswith(".") and name != "build"
                          and not (name == "cases" and Path(folder).name == "tests"))
        documents += [Path(folder, name) for name in sorted(files) if name.endswith(".rst")]
if not documents:
    fail(f"no .rst document under {' '.join(arguments.paths)}")

# Parse at report level 2, so warnings count as well as errors
# Code blocks are not highlighted, so the check does not depend on Pygments.
heading = re.compile(r"^\S.*:(\d+:)? \((WARNING|ERROR|SEVERE)/\d\) ")
problems = 0
for document in documents:
    stream = io.StringIO()
    settings = {"report_level": 2, "halt_level": 5, "warning_stream": stream,
                "syntax_highlight": "none", "input_encoding": "utf-8"}
    try:
        docutils.core.publish_doctree(document.read_text(encoding="utf-8"), source_path=os.path.relpath(document),
                                      settings_overrides=settings)
    except (docutils.utils.SystemMessage, UnicodeDecodeError) as error:
        stream.write(f"{os.path.relpath(document)}: (SEVERE/4) {error}\n")
    found = [line for line in stream.getvalue().splitlines() if heading.match(line)]
    if stream.getvalue().strip() and not found:
        found = [f"{os.path.relpath(document)}: {stream.getvalue().strip().splitlines()[0]}"]
    for line in found:
        print(line)
    problems += len(found)

counted = f"{len(documents)} document{'' if len(documents) == 1 else 's'}"
if problems:
    plural = "" if problems == 1 else "s"
    fail(f"{problems} warning{plural} or error{plural} in {counted}")
print(f"check_rst: PASS, no warning or error in {counted}")
