# Protocol models

.PHONY: model model-negative model-tools

# Install the model checker, Debian's rumur
model-tools:
	command -v rumur >/dev/null 2>&1 || { apt-get update -q && apt-get install -y -q rumur; }

model: model-tools
	MODEL_CPU=$(or $(CPUS),8) model/run_models.sh

model-negative: model-tools
	MODEL_CPU=$(or $(CPUS),8) model/run_models.sh --negative
