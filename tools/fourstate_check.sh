#!/bin/bash
# Short four-state run in poppy: the bench fails on any unknown control output once reset has acted

set -u
cd "$(dirname "$0")/.."

# registers and memories start unknown, which is poppy's default
exec tools/sim_bench.sh "${FOURSTATE_RUN:-+test=hopping}"
