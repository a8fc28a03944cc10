import re

import pytest

from basilisk.cli import build_parser


def option_help(command, option):
    parser = build_parser()
    subparsers = next(action for action in parser._actions if action.dest == "command")
    text = subparsers.choices[command].format_help()
    # the option's own entry, up to the next option
    found = re.search(rf"^  {option} \S+\s+(.*?)(?=^  -|\Z)", text, re.M | re.S)
    assert found, f"basilisk {command} --help has no {option}"
    return " ".join(found.group(1).split())


@pytest.mark.parametrize("command", ["stitch", "reorder", "drop"])
def test_halo_help_gives_the_larger_of_the_option_and_the_instance_halo(command):
    text = option_help(command, "--halo")
    assert "larger of this (default 2) and the halo stored on the instance" in text, text
    assert "where the database has none" not in text


def test_reorder_chains_help_names_the_drop_as_well():
    text = option_help("reorder", "--chains")
    assert text == "chain plan (plan.json) of the stitch or the drop"
