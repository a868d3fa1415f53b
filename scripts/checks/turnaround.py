#!/usr/bin/env python3
"""Judges 'FIGURE list_turnaround_max N' of the probed bench runs against 7 cycles: turnaround.py LOG..."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import figures  # noqa: E402

if __name__ == "__main__":
    figures.main("list_turnaround_max", 7, single=True)
