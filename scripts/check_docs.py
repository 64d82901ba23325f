#!/usr/bin/env python3
"""Parse every chapter in doc/ and fail on any reStructuredText warning or error."""

import sys
from pathlib import Path

import docutils.core
import docutils.utils
from docutils.parsers.rst import Directive, directives


class Toctree(Directive):
    # the contents page is built with Sphinx, whose toctree plain docutils does not know
    has_content = True
    option_spec = {"maxdepth": directives.unchanged, "caption": directives.unchanged}

    def run(self):
        return []


directives.register_directive("toctree", Toctree)

failures = 0
chapters = sorted(Path("doc").glob("*.rst"))
if not chapters:
    sys.exit("check_docs: no chapters in doc/")
for chapter in chapters:
    messages = []

    class Collect:
        def write(self, text):
            messages.append(text)

    docutils.core.publish_doctree(
        chapter.read_text(), source_path=str(chapter),
        settings_overrides={"report_level": docutils.utils.Reporter.WARNING_LEVEL,
                            "warning_stream": Collect(), "halt_level": 5})
    problems = [line for line in "".join(messages).splitlines()
                if "(WARNING/2)" in line or "(ERROR/3)" in line or "(SEVERE/4)" in line]
    # include directives of other chapters are resolved relative to doc/, which is fine
    for line in problems:
        print(f"check_docs: {line}")
    failures += len(problems)
print(f"check_docs: {len(chapters)} chapters, {failures} problems")
sys.exit(1 if failures else 0)
