#!/usr/bin/env python3
import re
import sys


def strip(text, top, ports):
    start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit("module %s not found" % top)
    close = text.index(");", start.end())
    header = text[start.end():close]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name.lstrip("\\").split()[0] not in ports]
    text = text[:start.end()] + ", ".join(kept) + text[close:]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % re.escape(port), r"wire\1", text)
        if count != 1:
            sys.exit("output %s not found" % port)
    return text


if __name__ == "__main__":
    source, target, top = sys.argv[1:4]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(strip(text, top, sys.argv[4:]))
