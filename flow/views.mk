# TIMING MODELS
# Each model is written in a session with its own corner alone. The typical
# corner is read by no layout stage, so only the views need its libraries.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
