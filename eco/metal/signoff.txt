# Sign-off of release 1.3, the spare cells in both levels and the metal-only ECO on the top, for
# scripts/release_signoff.sh. Each line is a check's name, its kind and its command, run from the checkout.
# A level is a signoff run that must end SIGNOFF PASS, and a partial one a run with --only that must end
# SIGNOFF PARTIAL with no FAIL or ERROR line. A check must exit 0, and a fails line must exit non-zero.

# The partition first, since the top's levels check reads its report
signoff-core-spare level signoff run signoff/cbe_core_spare.toml --release
signoff-top-metal level signoff run signoff/cbe_top_metal.toml --release
timing-top-metal-platform partial signoff run signoff/cbe_top_metal.toml -D cells=$FLOW_HOME/platforms/ihp-sg13g2/lib --only timing --out build/signoff/cbe_top_metal_platform

# Our own checks on the 1.3 databases
metal-flat-timing check make metal-flat-timing
metal-clock-report check make metal-clock-report
metal-utilization check make metal-utilization
metal-spares check make metal-spares
metal-masks check make metal-masks
metal-faults check make metal-faults
metal-strobe-faults check make metal-strobe-faults
metal-sim-scan check make metal-sim-scan
metal-sim-reset check make metal-sim-reset
metal-sim-power check make metal-sim-power
metal-sim-bist check make metal-sim-bist
