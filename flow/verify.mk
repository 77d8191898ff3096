include verify/verify.mk
