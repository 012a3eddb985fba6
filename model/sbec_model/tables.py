"""Probability tables of the arithmetic coder, taken from the table generator."""
import importlib.util
from pathlib import Path

_SOURCE = Path(__file__).resolve().parent.parent / "gen_tables.py"
_SPEC = importlib.util.spec_from_file_location("sbec_gen_tables", _SOURCE)
_GEN = importlib.util.module_from_spec(_SPEC)
_SPEC.loader.exec_module(_GEN)

RANGE_LPS = _GEN.range_lps()
NEXT_MPS = _GEN.next_mps()
NEXT_LPS = _GEN.next_lps()
NUM_STATES = _GEN.NUM_STATES
