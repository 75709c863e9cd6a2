#!/bin/bash
# Write the versions of the tools that the flow and its checks run, with a
# checksum of each program behind its wrapper, and the host's C library,
# kernel and processor, so that a build's figures can be traced to the
# tools and host that made them. A tool that is missing or prints no
# version ends the script with status 1.
# usage: scripts/tool_versions.sh OUTPUT
set -u
out=${1:?usage: tool_versions.sh OUTPUT}
status=0
tmp=$(mktemp)

# the program that a wrapper script hands over to, or the command itself
program() {
  local path
  path=$(command -v "$1") || return 1
  path=$(readlink -f "$path")
  if head -c 2 "$path" | grep -q '#!' && grep -q '^PATH=.* exec ' "$path"; then
    sed -n 's/^PATH=.* exec \([^ ]*\) .*/\1/p' "$path" | head -n 1
  else
    echo "$path"
  fi
}

# tool NAME VERSION_COMMAND...
tool() {
  local name=$1 binary version sum
  shift
  if ! binary=$(program "$name"); then
    echo "tool_versions: $name not found" >&2
    status=1
    return
  fi
  version=$("$@" 2>&1 | grep -v '^\s*$' | head -n 1 | sed 's/[[:space:]]*$//')
  if [ -z "$version" ]; then
    echo "tool_versions: $name printed no version" >&2
    status=1
    return
  fi
  sum=$(sha256sum "$binary" | cut -c1-16)
  printf '%s\t%s\t%s\t%s\n' "$name" "$version" "$binary" "$sum" >> "$tmp"
}

printf 'tool\tversion\tprogram\tsha256 (first 16)\n' > "$tmp"
tool openroad openroad -version
tool sta sta -version
tool yosys yosys -V
tool klayout klayout -v
tool iverilog iverilog -V
tool verilator verilator --version
tool signoff signoff --version
tool "${PYTHON_EXE:-python3}" "${PYTHON_EXE:-python3}" --version
{
  printf 'libc\t%s\n' "$(ldd --version 2>&1 | head -n 1)"
  printf 'kernel\t%s\n' "$(uname -sr)"
  printf 'processor\t%s, %s online\n' "$(sed -n 's/^model name\s*:\s*//p' /proc/cpuinfo | head -n 1)" "$(nproc)"
  printf 'platform\t%s\n' "${FLOW_HOME:-unset}"
} >> "$tmp"
mv "$tmp" "$out"
echo "tool_versions: $out"
exit $status
