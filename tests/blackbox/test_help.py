"""The --halo and --chains help texts of the command line."""

import re

import pytest

from support import BASILISK, run


def option_help(command: str, option: str) -> str:
    """The help of one option, from the options part of COMMAND --help."""
    result = run([BASILISK, command, "--help"])
    assert result.returncode == 0, result.describe()
    lines = result.stdout.splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip().endswith(":")
                  and "options" in line.lower()), None)
    assert start is not None, f"{command} --help has no options part\n{result.stdout}"
    first = next((index for index in range(start + 1, len(lines))
                  if re.match(rf"\s+{re.escape(option)}\b", lines[index])), None)
    assert first is not None, f"{command} --help does not describe {option}\n{result.stdout}"
    text = [lines[first]]
    for line in lines[first + 1:]:
        if not line.strip() or re.match(r"\s{1,4}-", line):
            break
        text.append(line)
    return " ".join(" ".join(text).split()).lower()


@pytest.mark.parametrize("command", ["stitch", "reorder", "drop"])
def test_halo_help_gives_the_larger_of_the_option_and_the_instances_halo(command):
    text = option_help(command, "--halo")
    assert re.search(r"\b(larger|greater)\b", text), f"{command} --halo does not say the larger one counts: {text}"
    assert "instance" in text, f"{command} --halo does not name the halo stored on the instance: {text}"
    assert re.search(r"\b2\b", text) and "micron" in text, f"{command} --halo gives no default of 2 microns: {text}"


def test_reorder_chains_help_names_the_stitch_and_the_drop():
    text = option_help("reorder", "--chains")
    assert "plan.json" in text and "stitch" in text and "drop" in text, text
