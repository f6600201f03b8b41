#!/usr/bin/env bash
set -u
cache=$1
seed=$2
shift 2
exec poppy sim --threads 1 --build-threads 1 --cache "$cache" --seed "$seed" "$@"
