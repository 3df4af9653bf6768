#!/bin/sh
# Runs OpenROAD with its arguments and an environment of exactly 62 variables: those it is given, and as many unused
# FLOW_ENV_PAD_N variables as make up the count (none if it has 62 or more, which is reported).
#
# OpenROAD's pin access numbers the access patterns of the cells that a repair adds in an order that the number of
# variables in its environment decides. From equal inputs and scripts, the route stage of the released design wrote
# three different databases with 8, 42 and 62 variables, equal in every wire and differing in the pattern numbers of 73
# hold buffers, and the one with 62 equals release 1.1's byte for byte (run 035). That the count acts through the size
# of Tcl's table of environment variables and the heap layout behind it is inferred, not shown. Every stage therefore
# runs with the same count whatever the caller's environment holds, so that a database rebuilds byte for byte.
size=62
count=$(env -0 | tr -cd '\0' | wc -c)
if [ "$count" -ge "$size" ]; then
    echo "openroad_env.sh: the environment already holds $count variables, at least $size, and is run as it is" >&2
    exec openroad "$@"
fi
pad=""
n=$count
while [ "$n" -lt "$size" ]; do
    pad="$pad FLOW_ENV_PAD_$n=1"
    n=$((n + 1))
done
exec env $pad openroad "$@"
