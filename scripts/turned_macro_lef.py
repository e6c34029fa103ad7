#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
moved = 0


def pin(match):
    global moved
    body = match.group(0)
    if "USE SIGNAL" not in body:
        return body
    moved += 1
    return body.replace("LAYER M4 ;", "LAYER M5 ;")


text = re.sub(r"\n  PIN (\S+)\n.*?\n  END \1", pin, text, flags=re.S)
open(target, "w").write(text)
print(f"{target}: {moved} signal pins moved from M4 to M5")
