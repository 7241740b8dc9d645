#!/usr/bin/env python3
# Document parse check

import argparse
import re
import sys
from pathlib import Path

try:
    import docutils
    import docutils.core
except ImportError:
    print("doc_check: FAIL, docutils is not installed for this Python", file=sys.stderr)
    sys.exit(1)

WARNING_LEVEL = 2
HEADER = re.compile(r"^.*?:(?P<line>\d*|None): \((?P<kind>[A-Z]+)/\d\) (?P<text>.*)$")


class Messages:
    """Stream that keeps each system message that the parser writes, one write a message."""

    def __init__(self):
        self.messages = []

    def write(self, text):
        self.messages.append(text)

    def flush(self):
        pass


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def documents(paths):
    """Every named file, and every .rst below every named folder, in order."""
    found = []
    for path in paths:
        path = Path(path)
        if path.is_dir():
            found += sorted(path.rglob("*.rst"))
        else:
            found.append(path)
    return found


def parse(path):
    """Parse one document and return its messages of WARNING or above as (line, kind, text)."""
    text = path.read_text(encoding="utf-8")
    stream = Messages()

    # Write every message from WARNING up and never stop at one, without reading any docutils.conf
    settings = {
        "report_level": WARNING_LEVEL,
        "halt_level": 5,
        "warning_stream": stream,
        "_disable_config": True,
    }
    docutils.core.publish_doctree(text, source_path=str(path), settings_overrides=settings)

    # Keep each message's header and the first line of its detail, which says where a table breaks
    found = []
    for message in stream.messages:
        lines = [line.strip() for line in message.splitlines() if line.strip()]
        header = HEADER.match(lines[0]) if lines else None
        if not header:
            found.append(("?", "UNPARSED", " ".join(lines[:2]) or "empty message"))
            continue
        text = header["text"] + (f" {lines[1]}" if len(lines) > 1 else "")
        found.append((header["line"] if header["line"] not in ("", "None") else "?", header["kind"], text))
    return found


def main():
    parser = argparse.ArgumentParser(description="Parse reStructuredText documents and fail on any warning.")
    parser.add_argument("paths", nargs="+", help="documents, or folders searched for .rst files")
    args = parser.parse_args()

    files = documents(args.paths)
    if not files:
        print(f"doc_check: FAIL, no document found in {' '.join(args.paths)}")
        sys.exit(1)
    print(f"doc_check: parsing {plural(len(files), 'document')} with docutils {docutils.__version__}", flush=True)

    # Parse each document
    failed = 0
    for path in files:
        try:
            messages = parse(path)
        except (OSError, UnicodeDecodeError) as error:
            print(f"doc_check: FAIL {path}: cannot be read ({error})")
            failed += 1
            continue
        except Exception as error:
            print(f"doc_check: FAIL {path}: docutils stopped with {type(error).__name__}: {error}")
            failed += 1
            continue
        for line, kind, text in messages:
            print(f"doc_check: FAIL {path}:{line}: {kind} {text}")
        if messages:
            failed += 1
        else:
            print(f"doc_check: ok   {path}")

    if failed:
        print(f"doc_check: FAIL, {failed} of {plural(len(files), 'document')} with warnings or errors")
        sys.exit(1)
    print(f"doc_check: PASS, {plural(len(files), 'document')} without warnings")


if __name__ == "__main__":
    main()
