# ============================================================================
# mutant_proofs.mk : counterexample waves of the mutant proofs
# ============================================================================

# The module proof's job writes no waves, so a proof that ends unequal is run
# again from a copy of its job that names them. One line gives the checker's
# account of the difference and the path of the waves.
# $(call equiv_trace,PROOF_DIR,OUT_DIR)
equiv_trace = ( set -e; \
                rm -rf $(2); mkdir -p $(2); \
                cp -r $(1)/in $(2)/; \
                { cat $(1)/job.yaml; echo 'trace_vcd:           trace.vcd'; } > $(2)/job.yaml; \
                cd "$$(realpath $(2))"; status=0; \
                timeout $$(( $(EQUIV_BUDGET_S) + 120 )) $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
                why=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["why"])' report.json) \
                    || why="no report"; \
                if [ $$status -eq 1 ] && [ -s trace.vcd ]; then echo "$$why, waves in $(2)/trace.vcd"; \
                else echo "$$why, no waves (exit $$status), see $(2)/eqcheck.out"; fi )
