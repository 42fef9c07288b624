#!/usr/bin/env python3
"""Parse every document and fail on any reStructuredText warning."""
import glob
import io
import sys

import docutils.core


def main():
    passed = failed = 0
    for path in sorted(glob.glob("doc/*.rst")):
        errors = io.StringIO()
        docutils.core.publish_doctree(open(path).read(), source_path=path,
                                      settings_overrides={"warning_stream": errors, "report_level": 2,
                                                          "halt_level": 5})
        if errors.getvalue():
            print(f"docs: {path} FAILED")
            print(errors.getvalue()[:2000])
            failed += 1
        else:
            print(f"docs: {path} parses")
            passed += 1
    if passed + failed == 0:
        print("docs: no document found")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
