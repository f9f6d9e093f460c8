#!/bin/sh
# Tool versions by role

set -e

# Print a role and the first line that a tool gives for its version, less its own name
show() {
  role=$1
  shift
  if ! command -v "$1" > /dev/null; then
    echo "versions: $1 is not installed" >&2
    exit 1
  fi
  text=$("$@" 2>&1 | head -n 1 | sed -e "s/^$1 //I" -e 's/ *$//')
  if [ -z "$text" ]; then
    echo "versions: no version from $1" >&2
    exit 1
  fi
  echo "$role $text"
}

show synthesis gatesyn --version
show layout laypnr --version
show simulation poppy --version
show equivalence eqcheck --version
show grid openroad -version
show gds klayout -v

# The GDS stage also merges and fills through KLayout's Python module
module=$(python3 -c 'import klayout; print(klayout.__version__)')
echo "gds-module $module"
