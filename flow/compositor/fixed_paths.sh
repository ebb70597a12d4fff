#!/bin/sh
# Runs a command of the top's flow with the checkout at MOUNT/compositor and its build folder at
# MOUNT/build, in a mount namespace of its own. OpenROAD's global placement and repair wrote different
# databases from checkouts whose paths differed in length (release run R6), so every path that the
# tools see must be the same in every checkout.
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
    cd "$point/compositor"
    unset OLDPWD
    exec setarch "$(uname -m)" -R "$@"
' fixed_paths "$root" "$build" "$point" "$@"
