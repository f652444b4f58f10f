# Sign-off of release 1.4, the metal-only ECO of the sweep carry and the BIST acknowledge on the 1.3 top, for
# scripts/release_signoff.sh. Each line is a check's name, its kind and its command, run from the checkout.
# A level is a signoff run that must end SIGNOFF PASS, and a partial one a run with --only that must end
# SIGNOFF PARTIAL with no FAIL or ERROR line. A check must exit 0, and a fails line must exit non-zero.

# The partition first, since the top's levels check reads its report
signoff-core-spare level signoff run signoff/cbe_core_spare.toml --release
signoff-top-fix level signoff run signoff/cbe_top_fix.toml --release
timing-top-fix-platform partial signoff run signoff/cbe_top_fix.toml -D cells=$FLOW_HOME/platforms/ihp-sg13g2/lib --only timing --out build/signoff/cbe_top_fix_platform

# Our own checks on the 1.4 databases
fix-flat-timing check make fix-flat-timing
fix-clock-report check make fix-clock-report
fix-utilization check make fix-utilization
fix-spares check make fix-spares
fix-masks check make fix-masks
fix-faults check make fix-faults
fix-strobe-faults check make fix-strobe-faults
fix-sim-scan check make fix-sim-scan
fix-sim-reset check make fix-sim-reset
fix-sim-power check make fix-sim-power
fix-sim-bist check make fix-sim-bist
