# One module per file (the requirements, Deliverable): every SystemVerilog file of rtl/ and of release 2.0's copy of
# the sources, which releases 2.0 and 3.0 and the 4.0 study build from, declares one module or one package. Every
# patched copy is checked where it is made, too (copy_sources in flow/eco_source.mk).
ONE_MODULE := $(PYTHON) scripts/one_module.py
ONE_MODULE_BAD := tests/cases/one_module_bad

.PHONY: one-module one-module-bad
one-module: $(R2_DESIGN)
	$(ONE_MODULE) rtl $(R2_SOURCE)/rtl

# Passes only when the check fails on the bad cases and names each of them and nothing else: two modules, a package
# and a module, no unit and an unclosed comment, but not the file with one module and other units' words in its
# comments and a string
ONE_MODULE_BAD_FILES := two_modules:2 package_and_module:2 no_unit:0 open_comment:open
one-module-bad:
	@mkdir -p $(BUILD)/one_module_bad
	@$(ONE_MODULE) $(ONE_MODULE_BAD) > $(BUILD)/one_module_bad/run.log; echo $$? > $(BUILD)/one_module_bad/status
	@cat $(BUILD)/one_module_bad/run.log
	@log=$(BUILD)/one_module_bad/run.log; \
	test "$$(cat $(BUILD)/one_module_bad/status)" -eq 1 \
		&& test "$$(grep -c '^one_module: FAIL ' $$log)" -eq $(words $(ONE_MODULE_BAD_FILES)) \
		&& ! grep -q 'one_module_in_words\|PASS' $$log \
		&& for case in $(ONE_MODULE_BAD_FILES); do \
			file=$${case%%:*}; units=$${case##*:}; \
			if [ "$$units" = open ]; then reason='a comment or string literal is not closed'; \
			else reason="$$units design units"; fi; \
			grep -qF "one_module: FAIL $(ONE_MODULE_BAD)/$$file.sv: $$reason" $$log \
				|| { echo "one-module-bad: $$file.sv is not named as planted"; exit 1; }; \
		done \
		|| { echo "one-module-bad: the check did not fail on $(ONE_MODULE_BAD) as planted, see $$log"; exit 1; }
	@echo "one-module-bad: PASS (the check failed on the four bad files and on no other)"
