"""Placement-aware scan stitching for ASAP7 blocks."""

__version__ = "0.1.0"
