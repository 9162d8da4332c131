"""The spare-cell pool's list, as the base's placement writes it, for the checks that count spares apart."""

import csv
import re
from collections import namedtuple

COLUMNS = ("cluster", "kind", "instance", "master", "x_um", "y_um")
NAME = re.compile(r"^spare_(\w+?)_(\d+)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

# Why the checks may leave spares out, in the words every report uses
REASON = "tied off, not stitched, not on the clock tree, leakage only"

Spare = namedtuple("Spare", "cluster kind instance master x y")


class PoolError(Exception):
    pass


def read_pool(path):
    """Every spare of the list, in its order. A list that can't be read raises PoolError."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise PoolError(f"spare pool {path}: {error.strerror}") from error
    if not rows or tuple(rows[0]) != COLUMNS:
        raise PoolError(f"spare pool {path}: header is {rows[0] if rows else 'missing'}, not {list(COLUMNS)}")

    spares = []
    seen = set()
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) != len(COLUMNS):
            raise PoolError(f"spare pool {path} line {number}: {len(row)} fields, not {len(COLUMNS)}")
        cluster, kind, instance, master, x, y = row
        name = NAME.match(instance)
        if not name or name.group(1) != cluster:
            raise PoolError(f"spare pool {path} line {number}: {instance} is not named spare_{cluster}_<n>")
        if instance in seen:
            raise PoolError(f"spare pool {path} line {number}: {instance} is listed twice")
        seen.add(instance)
        try:
            spares.append(Spare(cluster, kind, instance, master, float(x), float(y)))
        except ValueError as error:
            raise PoolError(f"spare pool {path} line {number}: place ({x}, {y}) is not a number") from error
    return spares


def misplaced(spares, masters):
    """Spares that the design lacks or holds as another master, as text."""
    missing = [spare.instance for spare in spares if spare.instance not in masters]
    other = [f"{spare.instance} is a {masters[spare.instance]}, listed as {spare.master}"
             for spare in spares if spare.instance in masters and masters[spare.instance] != spare.master]
    problems = []
    if missing:
        problems.append(f"{len(missing)} spares of the pool are not in the design, such as {missing[:3]}")
    if other:
        problems.append(f"{len(other)} spares differ from the pool's list, such as {other[0]}")
    return problems
