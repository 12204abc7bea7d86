#!/usr/bin/env bash
# ----------------------------------------------------------------------
# install_packages.sh    System packages of the checks and sign-off
# ----------------------------------------------------------------------

# The one install step of CI and of make signoff. Packages already present
# are left at their version.
set -euo pipefail

packages=(
  python3-pytest
  python3-docutils
  python3-numpy
  python3-pil
  klayout
)

apt-get update -qq
DEBIAN_FRONTEND=noninteractive apt-get install -y -qq --no-upgrade "${packages[@]}" >/dev/null

# The scripts run on the system's Python, which must now import them all.
/usr/bin/python3 -c "import pytest, docutils, numpy, PIL, klayout.db, klayout.lay"
echo "packages: ${packages[*]}"
