MODEL_BUILD := build/model
MODEL_NAMES := cwe_messages cwe_line_table
MODEL_PROGRAMS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model

model: $(MODEL_PROGRAMS)
	for program in $(MODEL_PROGRAMS); do \
	  timeout 300 $$program > $$program.log 2>&1 || { tail -n 60 $$program.log; echo "$$program failed"; exit 1; }; \
	  grep -A 2 "State Space Explored" $$program.log; \
	done

$(MODEL_PROGRAMS:%=%.c): $(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --output $@ $<

$(MODEL_PROGRAMS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
