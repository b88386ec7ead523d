# deliberate bad report: the sign-off's clock_power_mw 0.05 mW higher than its cells give, which the power breakdown
# must fail to reproduce
/^  "clock_power_mw": / && !done {
    value = $2
    sub(/,$/, "", value)
    printf "  \"clock_power_mw\": %.17g,\n", value + 0.05
    done = 1
    next
}
{ print }
