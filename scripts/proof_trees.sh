# Source trees for the RTL proofs

# Build a source tree from the released sources and a list of patches
# The sourcing script sets WORK and proof_name and defines fail.
build_tree() {
    local name=$1 dir=$WORK/$1/src
    shift
    rm -rf "$dir"
    mkdir -p "$dir/doc"
    cp -r rtl tb model "$dir/"
    cp doc/interface.rst "$dir/doc/"
    for patch in "$@"; do
        patch -s -p1 --no-backup-if-mismatch -d "$dir" < "$patch" || fail "$patch does not apply to the $name tree"
    done
    echo "$proof_name: $name tree in $dir, $# patches"
}
