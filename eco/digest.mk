# ===========================================================================
# digest.mk  Start level's final DEF against release 1.3
# ===========================================================================

.PHONY: check-start-digest

START_DIGEST := eco/start_def.sha256
START_DEF    ?= $(PNR)/6_final.def

# The level tallapoosa_sre must rebuild release 1.3's layout byte for byte
# before the ECO level is judged against it. The target builds nothing, so
# after a clean checkout make final must run first.
check-start-digest: $(START_DIGEST)
	@expected=$$(sed -n '1s/^\([0-9a-f]\{64\}\)  build\/pnr\/6_final\.def$$/\1/p' $<); \
	  if [ -z "$$expected" ] || [ "$$(wc -l < $<)" -ne 1 ]; then \
	    echo "start digest: $< is not one line of a SHA-256 and build/pnr/6_final.def"; exit 1; fi; \
	  if [ ! -f $(START_DEF) ]; then echo "start digest: $(START_DEF) is missing"; exit 1; fi; \
	  actual=$$(sha256sum < $(START_DEF) | cut -c1-64); \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "start digest: FAIL, $(START_DEF) has $$actual, release 1.3 has $$expected"; exit 1; fi; \
	  echo "start digest: PASS, $(START_DEF) has $$actual, equal to release 1.3"
