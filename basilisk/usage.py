"""Run time by step and peak memory, for the summaries of stitch and reorder."""

from __future__ import annotations

import resource
import time


class Steps:
    """Wall time spent in each named step, and the peak resident memory."""

    def __init__(self, started: float | None = None):
        # The monotonic clock is shared by every process of the machine, so a
        # child can be given the moment its parent launched it
        self.started = time.monotonic() if started is None else started
        self.last = self.started
        self.spent: dict[str, float] = {}

    def mark(self, step: str) -> None:
        """Charge the time since the last mark to step."""
        now = time.monotonic()
        self.spent[step] = self.spent.get(step, 0.0) + now - self.last
        self.last = now

    def total(self) -> float:
        return time.monotonic() - self.started

    def lines(self, child_name: str | None = None) -> list[str]:
        # ru_maxrss is in kilobytes on Linux. For children it is the largest
        # single process that was waited for, not a sum over processes that
        # ran side by side.
        steps = ", ".join(f"{name} {seconds:.1f} s" for name, seconds in self.spent.items())
        lines = [f"run time            {self.total():.1f} s ({steps})"]
        own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
        memory = f"peak memory         {own:,.0f} MB in this process"
        if child_name is not None:
            child = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
            memory += f", {child:,.0f} MB in the largest {child_name}"
        lines.append(memory)
        return lines
