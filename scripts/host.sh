#!/bin/sh
model=$(grep -m1 '^model name' /proc/cpuinfo | cut -d: -f2- | sed 's/^ *//')
flags=$(grep -m1 '^flags' /proc/cpuinfo | tr ' ' '\n' | grep -E '^(sse4_2|avx|avx2|fma|avx512[a-z_]*)$' | sort | tr '\n' ' ')
if [ -z "$model" ] || [ -z "$flags" ]; then
  echo "host: the processor could not be read" >&2
  exit 1
fi
echo "host $model, $(nproc) cores, extensions ${flags% }"
