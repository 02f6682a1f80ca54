#!/usr/bin/env python3
# ============================================================================
# order_timing.py : timing groups of each pin in the order of their clocks
# ============================================================================
#
# write_timing_model writes the timing groups of a pin that several clocks
# time in an order that changes from run to run (it keeps them in a map
# keyed by address). This orders them by related pin, keeping the order of
# the groups of one related pin, so that a view written again from the
# same database equals the committed one. Nothing but the order changes.
# The file is rewritten in place.

import re
import sys


def block_end(text, start):
    """Index after the brace that closes the group whose '{' is at or after start."""
    at = text.index("{", start)
    depth = 0
    while True:
        character = text[at]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def order_pin(body):
    """The pin's body with its timing groups ordered by related pin."""
    groups = []
    at = 0
    for match in re.finditer(r"^[ \t]*timing\(\)\s*\{", body, re.M):
        if match.start() < at:
            continue
        end = block_end(body, match.start())
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', body[match.start():end])
        groups.append((match.start(), end, related.group(1) if related else ""))
        at = end
    if len({group[2] for group in groups}) < 2:
        return body, False
    # The groups of a pin stand one after the other, with only blank space
    # between them
    for (_, end, _), (start, _, _) in zip(groups, groups[1:]):
        if body[end:start].strip():
            raise ValueError("timing groups of a pin are not adjacent")
    texts = [body[start:end] for start, end, _ in groups]
    separator = body[groups[0][1]:groups[1][0]]
    ordered = [text for _, text in sorted(zip([group[2] for group in groups], texts), key=lambda item: item[0])]
    return body[:groups[0][0]] + separator.join(ordered) + body[groups[-1][1]:], True


def main():
    if len(sys.argv) != 2:
        print("usage: order_timing.py LIBERTY", file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        text = open(path).read()
        pieces, changed, at = [], 0, 0
        for match in re.finditer(r'^[ \t]*pin\("[^"]+"\)\s*\{', text, re.M):
            if match.start() < at:
                raise ValueError("a pin group inside another")
            end = block_end(text, match.start())
            body, moved = order_pin(text[match.start():end])
            pieces += [text[at:match.start()], body]
            changed += moved
            at = end
        pieces.append(text[at:])
        ordered = "".join(pieces)
        if sorted(ordered) != sorted(text):
            raise ValueError("ordering changed the content")
    except (OSError, ValueError) as error:
        print(f"order_timing.py: {path}: {error}", file=sys.stderr)
        return 1
    with open(path, "w") as stream:
        stream.write(ordered)
    print(f"order_timing.py: {path}, {changed} pins with timing groups of several clocks ordered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
