#!/bin/sh
# One Tcl script in laypnr, for the project's own checks.
# usage: tools/layout_run.sh SCRIPT
exec timeout "${CHECK_SECONDS:-280}" laypnr -exit -threads "${CHECK_THREADS:-4}" "$@"
