# Murphi models

BUILD ?= $(abspath ../build/model)

.PHONY: all pipeline link extended

all pipeline link extended:
	BUILD=$(BUILD) ./run_models.sh $@
