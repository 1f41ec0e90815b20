# A1 SOURCE
# The model's tests read the bench cases beside it, so the generated cases are copied too.
A1_SOURCE = build/a1/source
A1_PATCH  = eco/a1/source.patch
A1_COPIED = $(sort $(shell find rtl tb model -type f ! -path '*/__pycache__/*' ! -name '*.pyc') \
                   $(wildcard tests/cases/*.hex) tests/cases/README.rst)

.PHONY: a1-source

a1-source: $(A1_SOURCE)/applied

# The copy is made afresh each time. The patch must apply with neither fuzz nor offset, so a base that has moved
# under it stops the build instead of giving a copy that nobody has read.
$(A1_SOURCE)/applied: $(A1_PATCH) $(A1_COPIED) eco/a1/source.mk
	rm -rf $(A1_SOURCE)
	mkdir -p $(A1_SOURCE)
	cp --parents $(A1_COPIED) $(A1_SOURCE)/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(A1_SOURCE) < $(A1_PATCH) > $(A1_SOURCE)/patch.log 2>&1; \
	  status=$$?; cat $(A1_SOURCE)/patch.log; \
	  if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|reversed|failed|malformed' $(A1_SOURCE)/patch.log; then \
	    echo "A1 SOURCE FAIL: $(A1_PATCH) does not apply cleanly to rtl, tb and model"; exit 1; \
	  fi
	touch $@
