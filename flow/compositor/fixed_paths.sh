#!/bin/sh
# Runs a command of the top's flow with the checkout at MOUNT/compositor and its build folder at
# MOUNT/build, in a mount namespace of its own, and with a fixed environment. OpenROAD's global
# placement wrote different databases from checkouts whose paths differed in length (release run R6),
# and again when only the length of the environment differed, so the tools must see the same paths
# and variables in every checkout and shell.
set -eu
root=$(realpath "$1")
point=$2
shift 2
build=$(realpath "$root/build")
exec unshare --mount --map-root-user --propagation private sh -eu -c '
    root=$1
    build=$2
    point=$3
    shift 3
    mount -t tmpfs tmpfs "$point"
    mkdir "$point/compositor" "$point/build"
    mount --bind "$root" "$point/compositor"
    mount --bind "$build" "$point/build"
    mkdir -p "$point/build/home"
    cd "$point/compositor"
    exec env -i PATH=/usr/local/bin:/usr/bin:/bin HOME="$point/build/home" TMPDIR=/tmp LANG=C.UTF-8 \
        FLOW_HOME="$FLOW_HOME" PYTHON_EXE=/usr/bin/python3 setarch "$(uname -m)" -R "$@"
' fixed_paths "$root" "$build" "$point" "$@"
