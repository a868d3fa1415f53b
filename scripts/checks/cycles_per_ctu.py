#!/usr/bin/env python3
"""Judges the workload run's 'FIGURE cycles_per_ctu N' against 9,000 cycles: cycles_per_ctu.py LOG"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import figures  # noqa: E402

if __name__ == "__main__":
    figures.main("cycles_per_ctu", 9000, single=True)
