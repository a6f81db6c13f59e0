# CI
# The test command. It runs every step and ends with a line of passed and failed counts.
ci:
	bash scripts/ci.sh
.PHONY: ci

# PICTURE
# The README's picture, drawn from the top's final GDS. It is committed with this rule.
doc/images/grid_filter.png: $(BUILD)/grid_filter/final.gds scripts/layout_picture.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/layout_picture.py --gds $< --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@ --width 800
readme-picture: doc/images/grid_filter.png
.PHONY: readme-picture
