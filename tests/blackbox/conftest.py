import os
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from catalog import ALL_STITCHES, GOOD_CASES  # noqa: E402
from reference import reference_stitch  # noqa: E402
from support import CASES, Workspace  # noqa: E402


@pytest.fixture(scope="session")
def work() -> Workspace:
    workspace = Workspace.create()
    # Under pytest-xdist each worker has a session of its own, and a prefetch
    # in each would run every stitch once per worker, so a worker builds only
    # what its own tests ask for
    if "PYTEST_XDIST_WORKER" in os.environ:
        return workspace
    cases = sorted(path.name for path in CASES.iterdir() if (path / "floorplan.tcl").exists())
    workspace.prefetch(cases, ALL_STITCHES, GOOD_CASES)
    return workspace


@pytest.fixture(scope="session")
def reference(work):
    return reference_stitch(work)
