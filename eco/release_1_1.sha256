a8b553691842766d559ddd08318d84dea44a8d1c70adcf5006918087fdbf4fd3  eco1/final/babbitt_dpd.def
f6b84e43488a1f3909a53aa5e1337a10a87bec3af46a9152ab42e9b83120ff89  eco1/final/babbitt_dpd.gds
