# Settings for the test of scripts/release_signoff.sh, one passing and one failing line of each kind and
# lines that the driver cannot read. A name ending in -pass must print PASS, one ending in -miss FAIL. No
# line runs a sign-off check, so the signoff runs are stood in for by printf and by signoff validate.

level-pass level printf 'PASS timing\nSIGNOFF PASS (1 of 1 checks passed)\n'
level-miss level signoff validate signoff/cbe_core_eco.toml
partial-pass partial printf 'PASS timing\nSIGNOFF PARTIAL (1 of 1 checks passed)\n'
partial-miss partial printf 'FAIL timing: setup -0.012 ns\nSIGNOFF PARTIAL (0 of 1 checks passed)\n'
partial-verdict-miss partial signoff validate signoff/cbe_top_bist.toml
fails-pass fails signoff validate signoff/cbe_none.toml
fails-miss fails signoff validate signoff/cbe_top_bist.toml
check-pass check signoff validate signoff/cbe_top_bist.toml
check-miss check false

# Variables reach the command, and machine paths leave the result line.
variables-pass check test -d $FLOW_HOME/platforms/ihp-sg13g2/lib && echo "PASS $FLOW_HOME/platforms/ihp-sg13g2/lib"
paths-pass check echo "PASS wrote $PWD/build/spare_tools/driver/note.txt"

# Lines the driver cannot read
nameless
unknown-kind-miss sometimes true
check-pass check true
