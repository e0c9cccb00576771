MODEL_BUILD ?= build/model
MURPHI_MODELS := switchover rmw_pipeline
MURPHI_RUNS := $(MURPHI_MODELS:%=model-%)
MURPHI_SECONDS := 300
MURPHI_THREADS := 4

.PHONY: model cases model-unit $(MURPHI_RUNS)

model: $(MURPHI_RUNS)

# the verifier also fails on a cover that was never hit
$(MURPHI_RUNS): model-%:
	mkdir -p $(MODEL_BUILD)/murphi
	rumur --quiet --threads $(MURPHI_THREADS) --output $(MODEL_BUILD)/murphi/$*.c model/murphi/$*.m
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/murphi/$* $(MODEL_BUILD)/murphi/$*.c -lpthread
	timeout $(MURPHI_SECONDS) $(MODEL_BUILD)/murphi/$* > $(MODEL_BUILD)/murphi/$*.log || { tail -n 60 $(MODEL_BUILD)/murphi/$*.log; echo "$* failed or ran past $(MURPHI_SECONDS) s"; exit 1; }
	grep -A 3 '^State Space Explored' $(MODEL_BUILD)/murphi/$*.log

cases:
	python3 -m model.gen_cases --out tests/cases

model-unit:
	python3 -m unittest discover -s model/tests -t .
