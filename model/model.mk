# Protocol models

.PHONY: model model-negative

model:
	MODEL_CPU=$(or $(CPUS),8) model/run_models.sh

model-negative:
	MODEL_CPU=$(or $(CPUS),8) model/run_models.sh --negative
