"""Figures reported by the model tests."""

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "2")

import pytest

_FIGURES = []


@pytest.fixture
def figure():
    def record(name, value, note=""):
        text = f"FIGURE {name} {value:.4g}" if isinstance(value, float) else f"FIGURE {name} {value}"
        if note:
            text += f"  ({note})"
        _FIGURES.append(text)
        print(text)
    return record


def pytest_terminal_summary(terminalreporter):
    if _FIGURES:
        terminalreporter.section("model figures")
        for line in _FIGURES:
            terminalreporter.write_line(line)
