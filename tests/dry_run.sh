#!/bin/sh
# make -n of the long targets must start no tool. Every tool that a target
# can start is replaced by a stub that records its call.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
stubs=$(mktemp -d)
trap 'rm -rf "$stubs"' EXIT
calls=$stubs/calls
mkdir -p "$stubs/build"
required=$(make -s --no-print-directory -C "$root" required-list | tr ' ' '\n' | grep -v '^make$')
if [ -z "$required" ]; then
  echo "FAIL no required commands from make required-list"
  exit 1
fi
for tool in $required sta yosys iverilog klayout magic netgen python3 tclsh timeout convert; do
  printf '#!/bin/sh\necho "%s $*" >> %s\nexit 1\n' "$tool" "$calls" > "$stubs/$tool"
  chmod +x "$stubs/$tool"
done

status=0
for target in "$@"; do
  rm -f "$calls"
  PATH="$stubs:$PATH" make -C "$root" -n "$target" BUILD="$stubs/build" > "$stubs/$target.log" 2>&1
  if [ -s "$calls" ]; then
    echo "FAIL make -n $target started: $(head -n 3 "$calls" | tr '\n' ';')"
    status=1
  else
    echo "pass make -n $target started no tool ($(wc -l < "$stubs/$target.log") lines printed)"
  fi
done
exit $status
