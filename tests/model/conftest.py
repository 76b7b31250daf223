# ============================================================================
# conftest.py : model import path for the model tests
# ============================================================================

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT / "model") not in sys.path:
    sys.path.insert(0, str(ROOT / "model"))
