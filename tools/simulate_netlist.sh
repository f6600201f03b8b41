#!/usr/bin/env bash
set -u
# the kit's cell models run without their specify blocks, so every cell is zero delay,
# and the netlists written by the layout carry no time unit of their own
exec "$(dirname "$0")/simulate.sh" "$@" -nospecify --timescale 1ns/10ps
