import os
import sys

# OpenROAD runs this file as a script, so the package root is put on the path by hand
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from basilisk.cli import main  # noqa: E402

sys.exit(main(sys.argv[1:]))
