#!/usr/bin/env python3
"""Mode variables of a sign-off configuration, as shell assignments."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("mode")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)

    # Find the mode among the configuration's own entries
    for mode in config.get("mode", []):
        if mode.get("name") == args.mode:
            variables = mode.get("vars", {})
            break
    else:
        sys.exit(f"mode_vars: FAIL, {args.config} has no mode {args.mode}")
    if "PERIOD" not in variables:
        sys.exit(f"mode_vars: FAIL, mode {args.mode} of {args.config} sets no PERIOD")

    print(" ".join(f"{name}={value}" for name, value in variables.items()))


if __name__ == "__main__":
    main()
