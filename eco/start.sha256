# release 1.1's routed tile and top, as the clean make signoff at 138c2d5 wrote them
# (sha256sum format; checked by make check-eco-start)
27a20847a71df3c6ecaaddf13ef4aa3b3e33c0655017fe519bd4cedf6e007393  build/cor_tile/final.def
053c5885ba26c8adc67dcfffed36af37c30a970155d4b17d8821264527764c89  build/chabahar_cor/final.def
f4ceb063b76fcad4a06bf2d4b06d4e978c79e10f6d763af6839a3e8f619ba830  build/chabahar_cor/final.v
