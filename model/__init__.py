# rdm reference model package
