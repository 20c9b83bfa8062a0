# ===========================================================================
# word.mk  Coupling faults within one word under the memory test
# ===========================================================================

WORD_DIR := $(BUILD)/word

.PHONY: word-model

# The verdict must be the last line as well as the exit status, so a model
# that stops early fails the target
word-model: tests/word/word_model.py
	@rm -rf $(WORD_DIR) && mkdir -p $(WORD_DIR)
	@python3 tests/word/word_model.py > $(WORD_DIR)/word_model.log; status=$$?; \
	  cat $(WORD_DIR)/word_model.log; \
	  test $$status -eq 0 && tail -n 1 $(WORD_DIR)/word_model.log | grep -q '^word_model: PASS '
