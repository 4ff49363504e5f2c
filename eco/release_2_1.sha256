ed3d3e444433426e9a6d097c0a5d271899497520292eb5cbb8190c831be5fb7e  grade_pivot/final/babbitt_dpd.def
781dee464004530e3893fe2b42de041914b46293b265f305b3db4e9f53af234c  grade_pivot/final/babbitt_dpd.gds
