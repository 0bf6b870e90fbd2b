#!/bin/sh
# simulate FILELIST TOP
# Netlists run with the kit's cell models, whose specify blocks are left out so that every cell is zero delay.
exec poppy sim -nospecify --threads 4 -f "$1" --top "$2"
