set top bbc_tall
