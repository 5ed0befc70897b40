# ==========================================================================
# lef_pins.py
# Pin shapes of a LEF abstract
# ==========================================================================

import re


def lef_pins(text):
    """Each pin's use and its rectangles as (layer, x0, y0, x1, y1)."""
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, flags=re.M | re.S):
        use = re.search(r"USE (\w+)", match.group(2))
        rectangles = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rectangles.append((layer, *map(float, words[1:5])))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", rectangles)
    return pins
