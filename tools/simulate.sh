#!/bin/sh
# One four-state simulation in Poppy, for the project's own checks.
# usage: tools/simulate.sh WORK TOP SOURCES MODELS [DEFINE...]
# SOURCES and MODELS are files with one path a line. Models (kit cells and
# macros) are read as libraries, with their specify blocks off, so every cell
# has zero delay. The log goes to standard output.
set -eu
work=$1
top=$2
sources=$3
models=$4
shift 4

mkdir -p "$work"
arguments="$work/run.f"
{
  echo "--timescale 1ns/1ps"
  echo "-nospecify"
  for define in "$@"; do
    echo "+define+$define"
  done
  cat "$sources"
  sed -e '/^$/d' -e 's/^/-v /' "$models"
} > "$arguments"

exec timeout "${SIMULATION_SECONDS:-280}" poppy sim -f "$arguments" --top "$top" \
  --threads 4 --build-threads 4 --cache "$work/cache" --seed 1
