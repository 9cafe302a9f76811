# CORE CLOCK PERIODS
# core_period is the shipping grade, from the core_clk entry of design.json.
# core_grades adds the core period of the 117.5 MHz limits, because the same
# layout serves that grade too, and a bench that crosses between the core
# clock and the link or ring clock runs at each.
core_period=$(sed -n 's/.*"port": *"core_clk", *"period_ns": *\([0-9.]*\).*/\1/p' "$root/design.json")
if [ -z "$core_period" ]; then
  echo "design.json gives no core_clk period_ns" >&2
  exit 1
fi

slow_grade=$(python3 -c '
import sys, tomllib
clocks = tomllib.load(open(sys.argv[1], "rb"))["timing"]["clock"]
print(next(clock["period_ns"] for clock in clocks if "core_clk" in clock["name"] and "func" in clock["modes"]))
' "$root/signoff/tevel_chip.limits.toml") || {
  echo "no functional core_clk period in signoff/tevel_chip.limits.toml" >&2
  exit 1
}

core_grades=$(printf '%s\n' "$core_period" "$slow_grade" | sort -g -u | tr '\n' ' ')
