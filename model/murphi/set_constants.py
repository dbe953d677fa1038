#!/usr/bin/env python3
"""Write a copy of a Murphi model with some of its constants set."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: set_constants.py MODEL OUT [NAME=VALUE ...]")
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    for setting in sys.argv[3:]:
        name, _, value = setting.partition("=")
        pattern = re.compile(r"^(  %s:\s*)[^;]+;" % re.escape(name), re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + value + ";", text)
        if count != 1:
            sys.exit("set_constants.py: constant %s found %d times in %s" % (name, count, source))
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
