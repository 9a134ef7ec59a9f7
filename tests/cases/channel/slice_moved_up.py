import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def moved(match):
    return f"{match.group(1)}{int(match.group(2)) + 8 * units}{match.group(3)}"


text, count = re.subn(r"(- u_slice1 \S+ \+ (?:PLACED|FIRM|FIXED) \( -?\d+ )(-?\d+)( \))", moved, text)
if count != 1:
    sys.exit(f"{sys.argv[1]}: u_slice1 is not placed there, nothing moved")
open(sys.argv[2], "w").write(text)
