#!/usr/bin/env bash
# Fails unless every tool that the build calls is on PATH. The team's four tools and the sign-off
# command come with the machine and have no package; OpenROAD and Verilator come with it too.
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad; do
  if ! command -v "$tool" >/dev/null; then
    echo "tools: $tool is not installed"
    status=1
  fi
done
exit $status
