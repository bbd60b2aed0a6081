#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
exec "$root/tests/bench/run.sh" tall "$@"
