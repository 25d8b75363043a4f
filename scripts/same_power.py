"""Compare the [power] tables of two sign-off TOML files; exit 1 when they differ."""
import sys
import tomllib


def rows(name):
    with open(name, "rb") as handle:
        table = tomllib.load(handle)["power"]
    return table["mode"], {net: sorted(map(tuple, points)) for net, points in table["sources"].items()}


first, second = (rows(name) for name in sys.argv[1:3])
print("power sources:", "equal" if first == second else "differ")
for name, table in zip(sys.argv[1:3], (first, second)):
    print(f"  {name}: {table}")
sys.exit(first != second)
