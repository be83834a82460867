"""Sizes shared with the RTL, read from its package so that both use one value."""

import os
import re

_PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "pgd_pkg.sv")


def _localparam(name):
    with open(_PACKAGE) as stream:
        text = stream.read()
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not found:
        raise RuntimeError(f"{name} not found in {_PACKAGE}")
    return int(found[1])


LANES = _localparam("LANES")
