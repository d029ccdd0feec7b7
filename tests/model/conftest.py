# ----------------------------------------------------------------------------
# conftest.py  Import path of the model for its tests
# ----------------------------------------------------------------------------

import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
