import re
import sys

# A routed wire can end in a stub a few nanometres long with no end extension. The DEF writer
# then merges it with the segment before, whose own half-width extension the database keeps, and
# KLayout's reader joins the two ("short-edged begin or end segments"), so that the GDS lacks the
# last few nanometres of metal. Dropping the stub's point restores the default extension, which
# covers the stub, so the DEF draws exactly the database's wires.
HALF_WIDTH = 9

STUB = re.compile(r"\( (\S+) (\S+) \)(\s+)\( (\S+) (\S+) 0 \)(?=\s*(?:NEW\b|;))")


def shorten(match):
    x1, y1, space, x2, y2 = match.group(1, 2, 3, 4, 5)
    if y1 == "*" and y2 == "*" and x1 != "*" and x2 != "*":
        length = abs(int(x2) - int(x1))
    elif x1 == "*" and x2 == "*" and y1 != "*" and y2 != "*":
        length = abs(int(y2) - int(y1))
    else:
        return match.group(0)
    if length >= HALF_WIDTH:
        return match.group(0)
    shorten.count += 1
    return f"( {x1} {y1} )"


shorten.count = 0


def main():
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = STUB.sub(shorten, text[start:end])
    with open(path, "w") as stream:
        stream.write(text[:start] + nets + text[end:])
    print(f"{path}: {shorten.count} wire end stubs under {HALF_WIDTH} DEF units removed")


main()
