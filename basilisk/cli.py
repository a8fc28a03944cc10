"""Command line of the engine."""

from __future__ import annotations

import argparse
import importlib
import sys
import traceback

from basilisk.model import BasiliskError, CheckFailed

EXIT_OK = 0
EXIT_CHECK_FAILED = 1
EXIT_BAD_INPUT = 2
EXIT_INTERNAL = 3

# command -> module that provides add_arguments(parser) and run(args) -> int
COMMANDS = {
    "stitch": "basilisk.stitch",
    "reorder": "basilisk.reorder",
    "trace": "basilisk.trace",
    "holdcheck": "basilisk.holdcheck",
    "count-hold-buffers": "basilisk.holdbuf",
    "drop": "basilisk.drop",
}


class _Parser(argparse.ArgumentParser):
    def error(self, message):
        raise BasiliskError(message)


def build_parser() -> argparse.ArgumentParser:
    parser = _Parser(prog="basilisk", description="Placement-aware scan stitching.")
    sub = parser.add_subparsers(dest="command", required=True, parser_class=_Parser)
    for name, module_name in COMMANDS.items():
        command = sub.add_parser(name)
        command.add_argument("--dry-run", action="store_true",
                             help="read and check every input, print a summary, write nothing")
        module = importlib.import_module(module_name)
        module.add_arguments(command)
        command.set_defaults(module=module)
    return parser


def main(argv: list[str]) -> int:
    try:
        args = build_parser().parse_args(argv)
        return args.module.run(args)
    except BasiliskError as error:
        print(f"basilisk: error: {error}", file=sys.stderr)
        return EXIT_BAD_INPUT
    except CheckFailed as failure:
        print(f"basilisk: check failed: {failure}", file=sys.stderr)
        return EXIT_CHECK_FAILED
    except Exception:
        traceback.print_exc()
        print("basilisk: internal error", file=sys.stderr)
        return EXIT_INTERNAL
