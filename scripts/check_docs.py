#!/usr/bin/env python3
"""Document check"""

import argparse
import io
import pathlib
import re
import sys

try:
    import docutils.core
    import docutils.nodes
    from docutils.parsers.rst import Directive, directives, roles
except ImportError:
    print("check_docs: docutils is not installed (Debian package python3-docutils)")
    sys.exit(2)

FORBIDDEN = [
    r"/work/",
    r"\bbrief\b",
    r"\bhelper\b",
    r"\bmilestone",
    r"\bissue #?\d",
    r"requirements\.md",
    r"architecture\.md",
    r"design-review\.md",
]

references = []


def doc_role(name, rawtext, text, lineno, inliner, options=None, content=None):
    target = re.sub(r".*<(.*)>$", r"\1", text).strip()
    references.append((target, lineno))
    return [docutils.nodes.literal(rawtext, target)], []


def ref_role(name, rawtext, text, lineno, inliner, options=None, content=None):
    return [docutils.nodes.literal(rawtext, text)], []


class TocTree(Directive):
    has_content = True
    option_spec = {
        "maxdepth": directives.nonnegative_int,
        "caption": directives.unchanged,
        "numbered": directives.flag,
    }

    def run(self):
        for line in self.content:
            entry = line.strip()
            if entry:
                references.append((entry, self.lineno))
        return []


roles.register_local_role("doc", doc_role)
roles.register_local_role("ref", ref_role)
directives.register_directive("toctree", TocTree)


def check_file(path, root):
    problems = []
    text = path.read_text(encoding="utf-8")

    # parse, failing on any warning
    references.clear()
    messages = io.StringIO()
    try:
        docutils.core.publish_doctree(
            text,
            source_path=str(path),
            settings_overrides={
                "report_level": 2,
                "halt_level": 5,
                "warning_stream": messages,
            },
        )
    except Exception as error:
        problems.append(f"parser crashed: {error}")
    for line in messages.getvalue().splitlines():
        if re.search(r"\((WARNING|ERROR|SEVERE)/", line):
            problems.append(line.strip())

    # resolve document references
    for target, lineno in references:
        if not (root / f"{target}.rst").is_file():
            problems.append(f"line {lineno}: reference to missing document '{target}'")

    # look for words the project never uses
    for number, line in enumerate(text.splitlines(), 1):
        for pattern in FORBIDDEN:
            if re.search(pattern, line, re.IGNORECASE):
                problems.append(f"line {number}: forbidden text /{pattern}/")
    return problems


SELFTEST_CASES = {
    "good": ("Title\n=====\n\nSee :doc:`other`.\n", True),
    "unknown_role": ("Title\n=====\n\nSee :unknownrole:`x`.\n", False),
    "missing_document": ("Title\n=====\n\nSee :doc:`absent`.\n", False),
    "forbidden_path": ("Title\n=====\n\nRead /work/plan first.\n", False),
    "malformed_table": ("Title\n=====\n\n=== ===\nA   B\n=== ===\nlong text   x\n=== ===\n", False),
    "bad_toctree": ("Title\n=====\n\n.. toctree::\n\n   absent\n", False),
}


def selftest(folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "other.rst").write_text("Other\n=====\n\nText.\n", encoding="utf-8")
    passed = failed = 0
    for name, (text, expect_clean) in SELFTEST_CASES.items():
        path = folder / f"{name}.rst"
        path.write_text(text, encoding="utf-8")
        clean = not check_file(path, folder)
        if clean == expect_clean:
            print(f"ok   {name}: {'accepted' if clean else 'rejected'} as expected")
            passed += 1
        else:
            print(f"FAIL {name}: {'accepted' if clean else 'rejected'}, expected the opposite")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Check reStructuredText documents")
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    parser.add_argument("--selftest", type=pathlib.Path, help="run the self-test in this folder")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not args.files:
        print("check_docs: no files given")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for path in args.files:
        if not path.is_file():
            print(f"FAIL {path}: missing")
            failed += 1
            continue
        problems = check_file(path, path.parent)
        if problems:
            print(f"FAIL {path}")
            for problem in problems:
                print(f"     {problem}")
            failed += 1
        else:
            print(f"ok   {path}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
