"""Probe of the deck comparison's reach, outside the flow: runs flow/deck.py's comparison with a reach of zero
for the rules that mark a cut against its own metal (V<n>.M<m>.AUX.2), all else unchanged, so that a round's kept
markers can be classed again. It changes no verdict of the flow; the record of the layouts of the reset mend gives
what it found. Usage, from the repository's root, with the Python that has the klayout module:

    $PYTHON_EXE runs/new_layouts/reach_probe.py compare --start DECK/start --result DECK/result \
        --result-gds DECK/result_windows.gds --windows DECK/windows.tsv --changes ROUND/changes.tsv \
        --start-nets DECK/start_nets.tsv --result-nets DECK/result_nets.tsv \
        --lyt /opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt --out OUT
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import deck  # noqa: E402

stock_reach = deck.reach


def reach(rule, layout):
    if re.match(r"^V[1-9]\.M[1-9]\.AUX\.2$", rule):
        return 0
    return stock_reach(rule, layout)


deck.reach = reach
deck.main()
